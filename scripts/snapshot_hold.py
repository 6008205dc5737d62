#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHECKER = "tb/status_snapshot_checker.sv"
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv"]
NEGATIVE_FILE = "rtl/status_sync.sv"
NEGATIVE_CUT = re.compile(r"assign snapshot_load = core_idle & ~core_rst;")
THREADS = 4

# the kit's model of the clock gate is built from primitives; the gate's function is enough here
CLOCK_GATE_MODEL = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_q;
  always_latch
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def build(sources, work):
    work.mkdir(parents=True, exist_ok=True)
    (work / "clock_gate_model.sv").write_text(CLOCK_GATE_MODEL)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "ettringite_bin_tb", "-o", "bench",
               "--Mdir", str(work / "obj"), "-j", str(THREADS), "-CFLAGS", "-O1",
               "-I" + str(PROJECT / "tb"), "-I" + str(PROJECT / "rtl"), str(work / "clock_gate_model.sv")]
    command += [str(source) for source in sources]
    start = time.time()
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        errors = [line for line in (work / "build.log").read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        raise SystemExit(f"FAIL verilator stopped, see {work / 'build.log'}")
    print(f"snapshot hold: bench built in {time.time() - start:.0f} s")
    return work / "obj" / "bench"


# Both clocks near 10 ns, the fabric's a little faster and a little slower so that the phase between them
# moves. The edges after a fabric reset that the interface counts from R4 are later at this clock ratio.
SLOW_CLOCKS = [
    ["+period_ns=10", "+fabric_period_ns=10.37", "+watchdog_ns=4000000", "+status_quiet=8", "+status_seen=10",
     "+ready_back=13"],
    ["+period_ns=10", "+fabric_period_ns=9.71", "+watchdog_ns=4000000", "+status_quiet=8", "+status_seen=10",
     "+ready_back=13"],
]


def run_one(binary, plusargs, clocks, work):
    name = ",".join(argument.lstrip("+") for argument in shlex.split(plusargs) + clocks[1:2])
    log_path = work / f"run.{name}.log"
    start = time.time()
    with open(log_path, "w") as log:
        ran = subprocess.run([str(binary), "+verilator+seed+1"] + shlex.split(plusargs) + clocks,
                             cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT)
    output = log_path.read_text()
    checker = [line for line in output.splitlines() if "status snapshot changed" in line]
    caught = re.search(r"^snapshot checker: (\d+) core resets", output, re.M)
    passed = (ran.returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
              and not re.search(r"^%Error", output, re.M))
    return name, passed, checker, int(caught.group(1)) if caught else 0, time.time() - start, log_path


def run_all(sources, work, slow=False):
    design = json.loads((PROJECT / "design.json").read_text())
    binary = build(sources, work)
    clock_sets = SLOW_CLOCKS if slow else [[f"+period_ns={design['clocks'][0]['period_ns']}"]]
    runs = [(plusargs, clocks) for clocks in clock_sets for plusargs in design["bench"]["plusargs"]]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda run: run_one(binary, run[0], run[1], work), runs))
    fired = False
    for name, passed, checker, caught, seconds, log_path in results:
        verdict = "PASS" if passed else "FAIL"
        print(f"snapshot hold: {name} {verdict} in {seconds:.0f} s, {caught} core resets with the request in the "
              f"fabric's synchronizer")
        for line in checker[:1]:
            print(f"  {line.strip()}")
            fired = True
        if not passed and not checker:
            print(f"  see {log_path}")
    passed = sum(1 for result in results if result[1])
    caught = sum(result[3] for result in results)
    print(f"snapshot hold: {passed} of {len(results)} runs passed, {caught} core resets with the request in the "
          f"fabric's synchronizer")
    return passed == len(results), fired, caught


def main():
    parser = argparse.ArgumentParser(description="the function bench with the status snapshot checker bound in")
    parser.add_argument("--work", default=str(PROJECT / "build" / "snapshot_hold"))
    parser.add_argument("--negative", action="store_true",
                        help="load the snapshot during a core reset in a copy and expect the checker to fire")
    parser.add_argument("--slow-clocks", action="store_true", help="every run with both clocks near 10 ns")
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    sources = [PROJECT / name for name in MACRO_MODELS + design["files"] + design["bench"]["files"] + [CHECKER]]
    work = Path(arguments.work).resolve()

    if not arguments.negative:
        passed, _, caught = run_all(sources, work, arguments.slow_clocks)
        # a bench that never resets the core with the request in flight would pass without testing the hold
        if passed and caught == 0:
            print("snapshot hold: FAIL, no core reset found the request in the fabric's synchronizer")
            return 1
        print("snapshot hold: PASS" if passed else "snapshot hold: FAIL")
        return 0 if passed else 1

    work = work.with_name(work.name + "_negative")
    work.mkdir(parents=True, exist_ok=True)
    original = (PROJECT / NEGATIVE_FILE).read_text()
    changed, count = NEGATIVE_CUT.subn("assign snapshot_load = core_idle;", original)
    if count != 1:
        raise SystemExit(f"FAIL the snapshot load term was not found in {NEGATIVE_FILE}")
    copy = work / Path(NEGATIVE_FILE).name
    copy.write_text(changed)
    print(f"snapshot hold negative: {copy} loads the snapshot during a core reset")
    sources = [copy if source.name == copy.name else source for source in sources]
    _, fired, _ = run_all(sources, work)
    if fired:
        print("snapshot hold negative: PASS, the checker caught the copy")
        return 0
    print("snapshot hold negative: FAIL, the copy was not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
