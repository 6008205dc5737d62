#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
NEGATIVE_SHIFT_PS = 15.0

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*(.*?)\s*\)\s*\{\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(\S.*?)\s*;?\s*$")
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
COMMENT = re.compile(r"/\*.*?\*/")

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
ARC_TYPES = [
    "setup",
    "hold",
    "clock to output, max",
    "clock to output, min",
    "combinational, max",
    "combinational, min",
    "output transition, max",
    "output transition, min",
    "clock tree, min",
    "clock tree, max",
]


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.children = []

    def name(self):
        return self.args.strip().strip('"')

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    root = Group("file", "", 0)
    stack = [root]
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = COMMENT.sub("", raw)
        if not line.strip():
            continue
        if match := GROUP.match(line):
            group = Group(match[1], match[2], number)
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise LibertyError(f"{path}:{number}: unbalanced '}}'")
            stack.pop()
        elif match := COMPLEX.match(line):
            stack[-1].complex.setdefault(match[1], []).append(match[2])
        elif match := SIMPLE.match(line):
            stack[-1].simple[match[1]] = match[2].strip('"')
        else:
            raise LibertyError(f"{path}:{number}: unparsed line: {raw.strip()}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group '{stack[-1].kind}' from line {stack[-1].line} is not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def read_table(group, templates, path):
    values = group.complex.get("values")
    if not values or len(values) != 1:
        raise LibertyError(f"{path}:{group.line}: {group.kind} without one values attribute")
    values = numbers(values[0])
    template = group.name()
    if template == "scalar":
        if len(values) != 1:
            raise LibertyError(f"{path}:{group.line}: scalar {group.kind} with {len(values)} values")
        return {"scalar": values[0]}
    if template not in templates:
        raise LibertyError(f"{path}:{group.line}: unknown template {template}")
    variable, index = templates[template]
    if "index_1" in group.complex:
        index = numbers(group.complex["index_1"][0])
    if variable != "total_output_net_capacitance" or len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"{path}:{group.line}: {group.kind} is not a one-axis table of output load")
    return {"index": index, "values": values}


def lookup(table, load):
    if "scalar" in table:
        return table["scalar"]
    index, values = table["index"], table["values"]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (load - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


def view_arcs(path):
    library = read_liberty(path)
    if library.simple.get("time_unit") != "1ps":
        raise LibertyError(f"{path}: time unit {library.simple.get('time_unit')}, 1ps expected")
    if [text.replace(" ", "") for text in library.complex.get("capacitive_load_unit", [])] != ["1,fF"]:
        raise LibertyError(f"{path}: capacitive load unit is not 1 fF")
    templates = {}
    for template in library.find("lu_table_template"):
        variable = template.simple.get("variable_1")
        index = template.complex.get("index_1")
        if not variable or not index or "variable_2" in template.simple:
            raise LibertyError(f"{path}:{template.line}: template {template.name()} is not a one-axis table")
        templates[template.name()] = (variable, numbers(index[0]))
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells")

    pins = {}
    for group in cells[0].children:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            if group.find("timing"):
                raise LibertyError(f"{path}:{group.line}: timing on a whole bus is not handled")
            for pin in group.find("pin"):
                pins[pin.name()] = pin

    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            tables = {}
            for table in timing.children:
                tables[table.kind] = read_table(table, templates, path)
            related = timing.simple.get("related_pin", "").split()
            where = f"{path}:{timing.line}"
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                for clock_port in related:
                    for transition in ("rise", "fall"):
                        if f"{transition}_constraint" in tables:
                            key = ("check", name, check, clock_port, edge, transition)
                            arcs[key] = (tables[f"{transition}_constraint"], where)
            elif kind in EDGE_TYPES:
                for clock_port in related:
                    for transition in ("rise", "fall"):
                        if f"cell_{transition}" in tables:
                            key = ("clock_to_output", name, clock_port, EDGE_TYPES[kind], transition)
                            arcs[key] = (tables[f"cell_{transition}"], where)
                        if f"{transition}_transition" in tables:
                            key = ("output_transition", name, clock_port, EDGE_TYPES[kind], transition)
                            arcs[key] = (tables[f"{transition}_transition"], where)
            elif kind == "combinational":
                for input_pin in related:
                    for transition in ("rise", "fall"):
                        if f"cell_{transition}" in tables:
                            arcs[("combinational", input_pin, name, transition)] = (tables[f"cell_{transition}"], where)
            elif kind in TREE_TYPES:
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        arcs[("clock_tree", name, transition, TREE_TYPES[kind])] = (tables[f"cell_{transition}"], where)
            else:
                raise LibertyError(f"{where}: timing type {kind} is not handled")
    return pins, arcs


def read_figures(path):
    figures = {"ports": {}, "loads": {}, "clocks": {}, "tree": {}, "output": {}, "check": {}, "combinational": {},
               "output_at": {}, "transition_at": {}}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"FAIL {path} is incomplete; the timing session did not finish")
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind in ("corner", "database", "parasitics", "end"):
            figures[kind] = " ".join(fields[1:])
        elif kind == "port":
            figures["ports"][fields[1]] = fields[2]
        elif kind == "load":
            figures["loads"][fields[1]] = float(fields[2])
        elif kind == "clock":
            figures["clocks"][fields[1]] = fields[2:]
        elif kind == "clock_tree":
            figures["tree"][(fields[1], fields[2], fields[3])] = float(fields[4])
        elif kind == "clock_to_output":
            port, clock, edge, transition, side = fields[1:6]
            figures["output"][(port, clock, edge, transition, side)] = float(fields[6])
        elif kind == "clock_to_output_at":
            port, clock, edge, transition, side = fields[1:6]
            figures["output_at"].setdefault((port, clock, edge, transition, side), {})[float(fields[6])] = float(fields[7])
        elif kind == "transition_at":
            port, transition, side = fields[1:4]
            figures["transition_at"].setdefault((port, transition, side), {})[float(fields[4])] = float(fields[5])
        elif kind == "check":
            port, check, clock, edge, transition = fields[1:6]
            figures["check"][(port, check, clock, edge, transition)] = (float(fields[6]), fields[7])
        elif kind == "combinational":
            source, sink, transition, side = fields[1:5]
            figures["combinational"][(source, sink, transition, side)] = float(fields[5])
        else:
            raise SystemExit(f"FAIL {path}: unknown line: {line}")
    return figures


def arc_name(key, side=None):
    kind = key[0]
    if kind == "check":
        _, port, check, clock_port, edge, transition = key
        return f"{check} {port} {transition} to {clock_port} {edge}"
    if kind == "clock_to_output":
        _, port, clock_port, edge, transition = key
        return f"{clock_port} {edge} to {port} {transition} ({side})"
    if kind == "output_transition":
        _, port, clock_port, edge, transition = key
        return f"{clock_port} {edge} to {port} {transition} transition ({side})"
    if kind == "combinational":
        _, source, sink, transition = key
        return f"{source} to {sink} {transition} ({side})"
    _, clock_port, transition, side = key
    return f"clock tree {clock_port} {transition} ({side})"


def pin_capacitance(pin):
    # a timer adds the view's own pin capacitance to the load it reads the tables at
    try:
        return float(pin.simple.get("capacitance", "0"))
    except ValueError:
        raise LibertyError(f"line {pin.line}: capacitance {pin.simple['capacitance']} is not a number")


def compare(view_path, figures, sides):
    pins, arcs = view_arcs(view_path)
    clock_of_port = {}
    for clock, ports in figures["clocks"].items():
        for port in ports:
            clock_of_port[port] = clock
    feedthrough = {key[1] for key in figures["combinational"]}

    results = []
    unmatched = []
    used = set()
    for key, (table, where) in arcs.items():
        kind = key[0]
        if kind == "check":
            _, port, check, clock_port, edge, transition = key
            flat = (port, check, clock_of_port.get(clock_port), edge, transition)
            if flat not in figures["check"]:
                unmatched.append(f"{arc_name(key)}: no such path in the routed timing ({where})")
                continue
            used.add(("check", flat))
            value, endpoint = figures["check"][flat]
            results.append((check, arc_name(key), table["scalar"] - value, f"worst at {endpoint}"))
        elif kind == "clock_to_output":
            _, port, clock_port, edge, transition = key
            if port in feedthrough:
                unmatched.append(f"{arc_name(key, 'max')}: {port} also has input paths, which the routed figures cannot separate")
                continue
            if port not in figures["loads"]:
                unmatched.append(f"{arc_name(key, 'max')}: no external load for {port}")
                continue
            load = figures["loads"][port] + pin_capacitance(pins[port])
            for side in sides:
                flat = (port, clock_of_port.get(clock_port), edge, transition, side)
                if flat not in figures["output"]:
                    unmatched.append(f"{arc_name(key, side)}: no such path in the routed timing ({where})")
                    continue
                used.add(("output", flat))
                difference = lookup(table, load) - figures["output"][flat]
                results.append((f"clock to output, {side}", arc_name(key, side), difference, f"at {load:.2f} fF"))
                if flat not in figures["output_at"]:
                    unmatched.append(f"{arc_name(key, side)}: not timed across the load axis ({where})")
                    continue
                for external, delay in sorted(figures["output_at"][flat].items()):
                    total = external + pin_capacitance(pins[port])
                    difference = lookup(table, total) - delay
                    results.append((f"clock to output, {side}", arc_name(key, side), difference, f"at {total:.2f} fF"))
        elif kind == "output_transition":
            _, port, clock_port, edge, transition = key
            if port in feedthrough:
                continue
            for side in sides:
                flat = (port, transition, side)
                if flat not in figures["transition_at"]:
                    unmatched.append(f"{arc_name(key, side)}: no transition timed across the load axis ({where})")
                    continue
                for external, slew in sorted(figures["transition_at"][flat].items()):
                    total = external + pin_capacitance(pins[port])
                    difference = lookup(table, total) - slew
                    results.append((f"output transition, {side}", arc_name(key, side), difference, f"at {total:.2f} fF"))
        elif kind == "combinational":
            _, source, sink, transition = key
            load = figures["loads"].get(sink)
            if load is not None:
                load += pin_capacitance(pins[sink])
            for side in sides:
                flat = (source, sink, transition, side)
                if flat not in figures["combinational"] or load is None:
                    unmatched.append(f"{arc_name(key, side)}: no such path in the routed timing ({where})")
                    continue
                used.add(("combinational", flat))
                difference = lookup(table, load) - figures["combinational"][flat]
                results.append((f"combinational, {side}", arc_name(key, side), difference, f"at {load:.2f} fF"))
        else:
            _, clock_port, transition, side = key
            flat = (clock_of_port.get(clock_port), transition, side)
            if flat not in figures["tree"]:
                unmatched.append(f"{arc_name(key)}: no latency of this clock in the routed timing ({where})")
                continue
            used.add(("tree", flat))
            results.append((f"clock tree, {side}", arc_name(key), table["scalar"] - figures["tree"][flat], ""))

    # routed paths that the view leaves out
    port_of_clock = {clock: ports[0] for clock, ports in figures["clocks"].items()}
    for flat in figures["check"]:
        if ("check", flat) not in used:
            port, check, clock, edge, transition = flat
            name = arc_name(("check", port, check, port_of_clock.get(clock, clock), edge, transition))
            unmatched.append(f"{name}: routed path with no arc in the view")
    for flat in figures["output"]:
        port, clock, edge, transition, side = flat
        if ("output", flat) not in used and port not in feedthrough and side in sides:
            name = arc_name(("clock_to_output", port, port_of_clock.get(clock, clock), edge, transition), side)
            unmatched.append(f"{name}: routed path with no arc in the view")
    for flat in figures["combinational"]:
        if ("combinational", flat) not in used and flat[3] in sides:
            source, sink, transition, side = flat
            unmatched.append(f"{arc_name(('combinational', source, sink, transition), side)}: routed path with no arc in the view")

    missing_pins = sorted(set(figures["ports"]) - set(pins))
    extra_pins = sorted(set(pins) - set(figures["ports"]))
    unmatched += [f"port {port} is not in the view" for port in missing_pins]
    unmatched += [f"pin {pin} of the view is not a port of the layout" for pin in extra_pins]
    with_arcs = {name for key in arcs for name in key[1:3]}
    without_arcs = sorted(port for port in figures["ports"] if port in pins and port not in with_arcs)
    return results, unmatched, without_arcs


def ranges(ports):
    buses = {}
    singles = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match[1], []).append(int(match[2]))
        else:
            singles.append(port)
    names = list(singles)
    for bus, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            names.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(names)


def signed(value):
    return f"{round(value, 2) + 0.0:+.2f}"


def report(view_path, kind, sides, figures, results, unmatched, without_arcs, tolerance, listing, shown=10):
    lines = [f"{kind} view {view_path}",
             f"routed timing {figures.get('database')} with {figures.get('parasitics')}, corner {figures.get('corner')}",
             f"{'arc type':22} {'compared':>8} {'over':>6} {'worst (ps)':>11}  arc"]
    arc_types = [arc_type for arc_type in ARC_TYPES if not arc_type.endswith((", max", ", min"))
                 or arc_type.startswith("clock tree") or arc_type.rsplit(" ", 1)[1] in sides]
    failures = [entry for entry in results if abs(entry[2]) > tolerance]
    for arc_type in arc_types:
        entries = [entry for entry in results if entry[0] == arc_type]
        over = sum(1 for entry in failures if entry[0] == arc_type)
        if not entries:
            lines.append(f"{arc_type:22} {0:8d} {0:6d} {'-':>11}")
            continue
        worst = max(entries, key=lambda entry: abs(entry[2]))
        lines.append(f"{arc_type:22} {len(entries):8d} {over:6d} {signed(worst[2]):>11}  {worst[1]} {worst[3]}".rstrip())
    lines.append(f"ports without arcs in the view ({len(without_arcs)}): {' '.join(ranges(without_arcs)) or 'none'}")
    summary = len(lines)

    failed_lines = {arc_type: [] for arc_type in ARC_TYPES}
    for arc_type, name, difference, note in sorted(failures, key=lambda entry: -abs(entry[2])):
        failed_lines[arc_type].append(f"FAIL {name}: view differs from the routed timing by {signed(difference)} ps {note}".rstrip())
    printed = list(lines)
    for arc_type in ARC_TYPES:
        lines += failed_lines[arc_type]
        printed += failed_lines[arc_type][:shown]
        if len(failed_lines[arc_type]) > shown:
            printed.append(f"     ... and {len(failed_lines[arc_type]) - shown} more {arc_type} arcs over {tolerance:g} ps")
    for message in unmatched:
        lines.append(f"FAIL {message}")
    printed += [f"FAIL {message}" for message in unmatched[:shown * 2]]
    if len(unmatched) > shown * 2:
        printed.append(f"     ... and {len(unmatched) - shown * 2} more unmatched arcs")
    if not results:
        lines.append("FAIL no arc was compared")
        printed.append(lines[-1])
    failed = bool(failures or unmatched or not results)
    verdict = (f"{'VIEW CHECK FAIL' if failed else 'VIEW CHECK PASS'} {figures.get('corner')} {kind}: {len(results)} compared, "
               f"{len(failures)} over {tolerance:g} ps, {len(unmatched)} unmatched")
    lines.append(verdict)
    printed.append(verdict)
    if listing:
        with open(listing, "a") as file:
            file.write("\n".join(lines) + "\n\n")
        if len(printed) < len(lines):
            printed.insert(summary, f"every arc over the tolerance is listed in {listing}")
    print("\n".join(printed))
    print()
    return failed, {name for _, name, _, _ in failures} | set(unmatched)


def check(view_path, kind, figures, tolerance, listing=None):
    # the late view carries the latest clock-to-output, the early view the earliest
    sides = ("max",) if kind == "late" else ("min",)
    try:
        results, unmatched, without_arcs = compare(view_path, figures, sides)
    except LibertyError as error:
        print(f"FAIL {error}")
        print(f"VIEW CHECK FAIL {figures.get('corner')} {kind}: the view could not be read")
        return True, {str(error)}
    return report(view_path, kind, sides, figures, results, unmatched, without_arcs, tolerance, listing)


def shifted_copy(view_path, copy_path, target, select):
    # one table of the chosen kind, every value moved by the same amount
    lines = Path(view_path).read_text().splitlines(keepends=True)
    pin = kind = related = table = None
    for number, line in enumerate(lines):
        if match := re.match(r'\s*pin\("(.+)"\)', line):
            pin = match[1]
            kind = None
        elif match := re.match(r'\s*related_pin : "(\S+)";', line):
            related = match[1]
            kind = None
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            kind = match[1]
        elif match := re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", line):
            table = match[1]
        if kind and table and line.lstrip().startswith("values(") and (name := select(pin, kind, related, table)):
            shift = target(name)
            if shift is None:
                continue
            head, body = line.split("values(", 1)
            body = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value[0]) + shift:.5f}", body)
            lines[number] = f"{head}values({body}"
            Path(copy_path).write_text("".join(lines))
            return name, shift
    raise SystemExit(f"FAIL {view_path}: no table to shift")


def setup_arc(pin, kind, related, table):
    if kind in ("setup_rising", "setup_falling") and table in ("rise_constraint", "fall_constraint"):
        check, edge = CHECK_TYPES[kind]
        return arc_name(("check", pin, check, related, edge, table.split("_")[0]))
    return None


def late_transition_arc(pin, kind, related, table):
    if kind in EDGE_TYPES and table in ("rise_transition", "fall_transition"):
        return arc_name(("output_transition", pin, related, EDGE_TYPES[kind], table.split("_")[0]), "max")
    return None


def early_output_arc(pin, kind, related, table):
    if kind in EDGE_TYPES and table in ("cell_rise", "cell_fall"):
        return arc_name(("clock_to_output", pin, related, EDGE_TYPES[kind], table.split("_")[1]), "min")
    return None


def negative(view, kind, figures, tolerance, copy, select, listing):
    # The first arc of the chosen kind that lies within the tolerance is moved 15 ps further
    # from the routed figure, and the copy must then fail on that arc alone.
    sides = ("max",) if kind == "late" else ("min",)
    results, unmatched, _ = compare(view, figures, sides)
    differences = {name: difference for _, name, difference, _ in results}
    named = {name for _, name, difference, _ in results if abs(difference) > tolerance} | set(unmatched)

    def target(name):
        if name not in differences or name in named:
            return None
        return NEGATIVE_SHIFT_PS if differences[name] >= 0 else -NEGATIVE_SHIFT_PS

    name, shift = shifted_copy(view, copy, target, select)
    print(f"{view}: {len(named)} arcs fail before the shift")
    print(f"{name} shifted by {shift:+g} ps in {copy}")
    altered_failed, altered_named = check(copy, kind, figures, tolerance, listing)
    new = altered_named - named
    if altered_failed and new == {name}:
        print(f"VIEW CHECK NEGATIVE PASS {kind}: the altered view fails on {name} alone")
        return True
    print(f"VIEW CHECK NEGATIVE FAIL {kind}: expected a failure on {name} alone, new failures: {sorted(new) or 'none'}")
    return False


def main():
    parser = argparse.ArgumentParser(description="compare the late and early hand-off Liberty views with the routed timing")
    parser.add_argument("--view", required=True, help="late view")
    parser.add_argument("--early-view", required=True, help="early view, read with read_liberty -min")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--listing", help="file for the whole list of failures")
    parser.add_argument("--negative", metavar="FOLDER",
                        help="shift one setup arc and one output transition of the late view and one "
                             "clock-to-output arc of the early view in copies, each of which must then fail "
                             "on that arc alone")
    args = parser.parse_args()

    for path in (args.view, args.early_view, args.figures):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL {path} does not exist")
    figures = read_figures(args.figures)
    if args.listing:
        Path(args.listing).write_text("")

    if not args.negative:
        late_failed, _ = check(args.view, "late", figures, args.tolerance, args.listing)
        early_failed, _ = check(args.early_view, "early", figures, args.tolerance, args.listing)
        return 1 if late_failed or early_failed else 0

    folder = Path(args.negative)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        passed = [negative(args.view, "late", figures, args.tolerance, folder / Path(args.view).name,
                           setup_arc, args.listing),
                  negative(args.view, "late", figures, args.tolerance, folder / f"transition_{Path(args.view).name}",
                           late_transition_arc, args.listing),
                  negative(args.early_view, "early", figures, args.tolerance, folder / Path(args.early_view).name,
                           early_output_arc, args.listing)]
    except LibertyError as error:
        raise SystemExit(f"FAIL {error}")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
