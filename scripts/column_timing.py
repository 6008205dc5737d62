#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

CHECKS = {"SS": ("setup", "hold"), "TT": ("setup", "hold"), "FF": ("hold",)}
GROUPS = ("chain", "port_in", "port_out")
VIEWS = ("ettringite_bin_SS.lib", "ettringite_bin_TT.lib", "ettringite_bin_FF.lib",
         "ettringite_bin_SS_min.lib", "ettringite_bin_TT_min.lib", "ettringite_bin_FF_min.lib",
         "ettringite_bin.lef")


def session(folder, corner):
    """Exit status, summary fields and last log line of one corner's session."""
    folder = pathlib.Path(folder)
    status_path = folder / f"{corner}.rc"
    status = status_path.read_text().strip() if status_path.exists() else ""
    log_path = folder / f"{corner}.log"
    log_lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    errors = [line for line in log_lines if "Error" in line or "error" in line]
    last = (errors or log_lines or ["no log"])[-1].strip()
    report_path = folder / f"{corner}.txt"
    fields = None
    if report_path.exists():
        lines = report_path.read_text().splitlines()
        if lines and lines[-1].startswith("summary "):
            fields = dict(item.split("=", 1) for item in lines[-1].split()[1:] if "=" in item)
    return status, fields, last


def parse(fields, corner):
    """Worst slack and failing count of each group and check, or None when incomplete."""
    if fields is None or fields.get("corner") != corner:
        return None
    result = {}
    try:
        result["endpoints"] = int(fields["endpoints"])
        for group in GROUPS:
            for check in ("setup", "hold"):
                result[group, check] = (float(fields[f"{group}_{check}"]),
                                        int(fields[f"{group}_{check}_failing"]))
    except (KeyError, ValueError):
        return None
    return result


def judge(arguments):
    lines = []
    passed = True
    for corner in arguments.corners:
        status, fields, last = session(arguments.folder, corner)
        if status != "0":
            lines.append(f"{corner} FAIL session ended with status {status or 'unknown'}: {last}")
            passed = False
            continue
        result = parse(fields, corner)
        if result is None:
            lines.append(f"{corner} FAIL report {corner}.txt has no complete summary line")
            passed = False
            continue
        parts = []
        misses = []
        for check in ("setup", "hold"):
            judged = check in CHECKS[corner]
            slack, failing = result["chain", check]
            ports = min(result["port_in", check][0], result["port_out", check][0])
            port_failing = result["port_in", check][1] + result["port_out", check][1]
            text = f"{check} chain {slack:.1f} ps ({failing} of {result['endpoints']} failing), ports {ports:.1f} ps"
            if not judged:
                text += " (not judged)"
            elif failing or port_failing or slack < 0 or ports < 0:
                misses.append(check)
            parts.append(text)
        verdict = "PASS" if not misses else "FAIL " + " and ".join(misses)
        passed = passed and not misses
        lines.append(f"{corner} {verdict}: " + "; ".join(parts))
    summary = "\n".join(lines)
    print(summary)
    (pathlib.Path(arguments.folder) / "summary.txt").write_text(summary + "\n")
    return 0 if passed else 1


def expect(arguments):
    status, fields, last = session(arguments.folder, arguments.corner)
    if arguments.reason == "missing-view":
        if status not in ("", "0") and "missing view" in last:
            print(f"negative {arguments.folder}: session failed as expected: {last}")
            return 0
        print(f"negative {arguments.folder}: expected a missing view, got status {status or 'unknown'}: {last}")
        return 1
    result = parse(fields, arguments.corner) if status == "0" else None
    if result is None:
        print(f"negative {arguments.folder}: no complete report (status {status or 'unknown'}: {last})")
        return 1
    slack, failing = result["chain", arguments.reason]
    if failing > 0 and slack < 0:
        print(f"negative {arguments.folder}: {arguments.corner} {arguments.reason} misses as expected, "
              f"chain {slack:.1f} ps, {failing} of {result['endpoints']} failing")
        return 0
    print(f"negative {arguments.folder}: expected a {arguments.reason} miss at {arguments.corner}, "
          f"chain {slack:.1f} ps with {failing} failing")
    return 1


def scale_liberty(source, target, factor):
    """Scale the clock-to-output tables of every l2_return_out bit."""
    pin = re.compile(r'^\s*pin\("([^"]+)"\)')
    group = re.compile(r"^\s*(timing|cell_rise|cell_fall|rise_transition|fall_transition|"
                       r"rise_constraint|fall_constraint)\s*\(")
    number = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
    current_pin = ""
    current_group = ""
    in_values = False
    scaled = 0
    output = []
    for line in source.read_text().splitlines(keepends=True):
        match = pin.match(line) or group.match(line)
        if match and match.re is pin:
            current_pin = match.group(1)
            current_group = ""
        elif match:
            current_group = match.group(1)
        selected = (re.match(r"^l2_return_out\[\d+\]$", current_pin)
                    and current_group in ("cell_rise", "cell_fall"))
        if selected and "values" in line:
            head, keyword, body = line.partition("values")
            in_values = True
            scaled += 1
        elif in_values:
            head, keyword, body = "", "", line
        if in_values:
            body = number.sub(lambda value: f"{float(value.group(0)) * factor:.5f}", body)
            line = head + keyword + body
            in_values = ");" not in body
        output.append(line)
    if scaled == 0:
        raise SystemExit(f"FAIL no l2_return_out clock-to-output table in {source}")
    target.write_text("".join(output))
    return scaled


def derive(arguments):
    views = pathlib.Path(arguments.views)
    target = pathlib.Path(arguments.out)
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    scaled_view = f"ettringite_bin_{arguments.corner}{'_min' if arguments.early else ''}.lib"
    for name in VIEWS:
        if name == arguments.omit:
            continue
        if not (views / name).exists():
            raise SystemExit(f"FAIL missing view {views / name}")
        if arguments.scale and name == scaled_view:
            tables = scale_liberty(views / name, target / name, arguments.scale)
            print(f"{target / name}: {tables} clock-to-output tables of l2_return_out scaled by {arguments.scale}")
        else:
            (target / name).symlink_to((views / name).resolve())
    return 0


def main():
    parser = argparse.ArgumentParser(description="four-high column timing: verdicts and derived view sets")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("judge", help="one line per corner, non-zero on any miss")
    command.add_argument("folder")
    command.add_argument("corners", nargs="+", choices=sorted(CHECKS))
    command.set_defaults(run=judge)

    command = commands.add_parser("expect", help="zero only when a session failed for the given reason")
    command.add_argument("folder")
    command.add_argument("corner", choices=sorted(CHECKS))
    command.add_argument("reason", choices=("setup", "hold", "missing-view"))
    command.set_defaults(run=expect)

    command = commands.add_parser("derive", help="a view set with scaled pass-through arcs or a view left out")
    command.add_argument("--views", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--corner", choices=sorted(CHECKS), default="SS")
    command.add_argument("--scale", type=float)
    command.add_argument("--early", action="store_true", help="scale the early view instead of the late one")
    command.add_argument("--omit", choices=VIEWS)
    command.set_defaults(run=derive)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
