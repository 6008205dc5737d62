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
NEGATIVE_FILE = "rtl/axi_write_master.sv"
NEGATIVE_CUT = re.compile(r"(if \(port_rst\) begin\n)([ \t]*awvalid_q\s*<=\s*1'b0;\n)")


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
    parser.add_argument("--negative", action="store_true", help="remove the reset of axi_awvalid in a copy and expect a failure")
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

    work = work.with_name(work.name + "_negative")
    work.mkdir(parents=True, exist_ok=True)
    original = (PROJECT / NEGATIVE_FILE).read_text()
    changed, count = NEGATIVE_CUT.subn(r"\1", original)
    if count != 1:
        raise SystemExit(f"FAIL the reset of awvalid_q was not found in {NEGATIVE_FILE}")
    copy = work / Path(NEGATIVE_FILE).name
    copy.write_text(changed)
    print(f"four-state negative: {copy} has no reset on awvalid_q")
    sources = [copy if source.name == copy.name else source for source in sources]
    passed, output = run(sources, work)
    if not passed and re.search(r"^FAIL .*axi_awvalid", output, re.M):
        print("four-state negative: PASS, the copy without the reset fails on axi_awvalid")
        return 0
    print("four-state negative: FAIL, the copy without the reset was not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
