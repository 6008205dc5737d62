#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = "tb/four_state_tb.sv"
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv"]
CELL_MODEL = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
# each negative case: the file, the change, what the copy lacks, and the port that must be named
NEGATIVES = [
    ("rtl/axi_write_master.sv", re.compile(r"(if \(port_rst\) begin\n)([ \t]*awvalid_q\s*<=\s*1'b0;\n)"), r"\1",
     "no reset on awvalid_q", "axi_awvalid"),
    ("rtl/ettringite_bin.sv", re.compile(r"(assign scan_out = )'0;"), r"\1'1;",
     "scan_out tied to 1", "scan_out"),
]


def run(sources, work):
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(work / "compile.log", "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(work / "four_state.vvp")]
                                  + [str(source) for source in sources], stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode:
        errors = [line for line in (work / "compile.log").read_text().splitlines() if ": error:" in line or "error(s)" in line]
        print("\n".join(sorted(set(errors))[:20]))
        raise SystemExit(f"FAIL iverilog stopped, see {work / 'compile.log'}")
    compile_seconds = time.time() - start
    start = time.time()
    with open(work / "simulate.log", "w") as log:
        ran = subprocess.run(["vvp", "-n", str(work / "four_state.vvp")], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    output = (work / "simulate.log").read_text()
    for line in output.splitlines():
        if line.startswith(("four-state", "FAIL")) or "error" in line.lower():
            print(line)
    print(f"four-state: compile {compile_seconds:.0f} s, simulation {time.time() - start:.0f} s, log {work / 'simulate.log'}")
    # an assertion that fires fails the run as well
    passed = (ran.returncode == 0 and "four-state: PASS" in output and "FAIL" not in output
              and not re.search(r"^ERROR", output, re.M))
    if not passed:
        print("four-state: FAIL")
    return passed, output


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL")
    parser.add_argument("--work", default=str(PROJECT / "build" / "scan" / "four_state"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--negative", action="store_true",
                        help="run copies without the reset of axi_awvalid and with scan_out tied to 1, and expect each to fail")
    parser.add_argument("--override", action="append", default=[], help="a copy that stands in for the RTL file of its name")
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    cell_model = Path(arguments.platform) / CELL_MODEL
    if not cell_model.exists():
        raise SystemExit(f"FAIL no clock gate model at {cell_model}")
    sources = [PROJECT / BENCH] + [PROJECT / name for name in design["files"]]
    sources += [PROJECT / name for name in MACRO_MODELS] + [cell_model]
    for override in arguments.override:
        override = Path(override).resolve()
        matches = [source for source in sources if source.name == override.name]
        if len(matches) != 1:
            raise SystemExit(f"FAIL {override.name} names no single source file")
        sources[sources.index(matches[0])] = override
        print(f"four-state: {matches[0].relative_to(PROJECT)} replaced by {override}")
    work = Path(arguments.work).resolve()

    if not arguments.negative:
        passed, _ = run(sources, work)
        return 0 if passed else 1

    caught = 0
    for index, (name, pattern, replacement, lack, port) in enumerate(NEGATIVES):
        case_work = work.with_name(f"{work.name}_negative{index + 1}")
        case_work.mkdir(parents=True, exist_ok=True)
        original = (PROJECT / name).read_text()
        changed, count = pattern.subn(replacement, original)
        if count != 1:
            raise SystemExit(f"FAIL the line to change was not found in {name}")
        copy = case_work / Path(name).name
        copy.write_text(changed)
        print(f"four-state negative: {copy} has {lack}")
        case_sources = [copy if source.name == copy.name else source for source in sources]
        passed, output = run(case_sources, case_work)
        if not passed and re.search(rf"^FAIL .*{port}", output, re.M):
            print(f"four-state negative: the copy with {lack} fails on {port}")
            caught += 1
        else:
            print(f"four-state negative: the copy with {lack} was not caught")
    if caught == len(NEGATIVES):
        print(f"four-state negative: PASS, {caught} of {len(NEGATIVES)} broken copies caught")
        return 0
    print(f"four-state negative: FAIL, {caught} of {len(NEGATIVES)} broken copies caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
