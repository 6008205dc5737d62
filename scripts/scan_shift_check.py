#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv"]
VT_SUFFIXES = ["R", "L", "SL"]

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = ("QN", "Q", "Y", "GCLK", "H", "L")
SYNCHRONIZER_FLOP = re.compile(r"^u_(core|fabric)_reset\.s[12]\b")
CLOCK_PORTS = ("core_clk", "fabric_clk")
FABRIC_CHAIN = 7
MARKER = [1, 1, 1, 0]
PERIOD_NS = 10
TIMING_GATES = re.compile(r"^\t// Additional timing gates\n.*?(?=^\tspecify\n)", re.M | re.S)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
        elif not chains:
            raise SystemExit(f"FAIL {path}: a flop before the first chain")
        else:
            chains[-1]["flops"].append(fields[0])
    if not chains:
        raise SystemExit(f"FAIL {path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"FAIL chain {chain['index']}: {len(chain['flops'])} flops listed, {chain['length']} stated")
    return chains


def plain_name(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"FAIL {path}: no module {top}")
    body = text[match.start():text.index("endmodule", match.start())]

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[plain_name(name)] = (direction, width)

    assignment = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)\s*$")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        found = assignment.match(statement)
        if found:
            aliases[plain_name(found.group(1))] = plain_name(found.group(2))
            continue
        found = instance.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, name, connections = found.groups()
        pins = {pin_name: plain_name(net) for pin_name, net in pin.findall(connections)}
        cells[plain_name(name)] = (cell, pins)
    return ports, cells, aliases


# follows each chain through the netlist, across buffers and inverters
def trace_chains(chains, cells, aliases):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS and net:
                drivers[net] = (name, cell)

    def inversions_back(net, source):
        inversions = 0
        while net:
            if net == source:
                return inversions
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return None
            name, cell = drivers[net]
            if name == source:
                return inversions
            if not PASS_THROUGH.match(cell):
                return None
            if INVERTER.match(cell):
                inversions += 1
            net = cells[name][1].get("A", "")
        return None

    results = {}
    for chain in chains:
        index = chain["index"]
        problems = []
        inversions = 0
        source = f"scan_in[{index}]"
        for position, flop in enumerate(chain["flops"]):
            if flop not in cells:
                problems.append(f"flop {position} ({flop}) is not in the netlist")
                source = None
                continue
            cell, pins = cells[flop]
            if not SCAN_FLOP.match(cell):
                problems.append(f"flop {position} ({flop}) is a {cell}")
            if not pins.get("SE"):
                problems.append(f"flop {position} ({flop}) has no scan enable")
            if source is not None:
                found = inversions_back(pins.get("SI", ""), source) if pins.get("SI") else None
                if not pins.get("SI"):
                    problems.append(f"SI of flop {position} ({flop}) is unconnected")
                elif found is None:
                    problems.append(f"SI of flop {position} ({flop}) does not come from {source}")
                else:
                    inversions += found
            source = flop
        if source is not None:
            found = inversions_back(f"scan_out[{index}]", source)
            if found is None:
                problems.append(f"scan_out[{index}] does not come from {source}")
            else:
                inversions += found
        results[index] = (problems, inversions)
    return results


# The sequential cells carry gates that feed only their timing checks, which Icarus skips
# without -gspecify. They are left out of the copies, because they cost about a sixth of the
# simulation and change no response.
def cell_libraries(platform, work):
    text = "\n".join((platform / "verilog" / "stdcell" / name).read_text() for name in CELL_FILES)
    text = TIMING_GATES.sub("", text)
    libraries = []
    for suffix in VT_SUFFIXES:
        target = work / f"cells_{suffix}.v"
        target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
        libraries.append(target)
    return libraries


# marker, chain number, then 0011 repeated
def patterns_for(chains):
    return {chain["index"]: MARKER + [int(bit) for bit in format(chain["index"], "03b")] + [1] + [0, 0, 1, 1] * 12
            for chain in chains}


def bench(ports, width, cycles):
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name in ("core_rst_n", "fabric_rst_n", "scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer response;

  always #{PERIOD_NS // 2} clock = ~clock;

  ettringite_bin dut (
    {joined}
  );

  initial begin
    $readmemb("stimulus.mem", pattern);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      #({PERIOD_NS} / 2);
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def simulate(netlist, ports, chains, patterns, platform, work):
    width = max(chain["index"] for chain in chains) + 1
    cycles = max(chain["length"] for chain in chains) + max(len(bits) for bits in patterns.values()) + 16
    rows = []
    for cycle in range(cycles):
        row = ["0"] * width
        for index, bits in patterns.items():
            if cycle < len(bits):
                row[width - 1 - index] = str(bits[cycle])
        rows.append("".join(row) + "\n")
    (work / "stimulus.mem").write_text("".join(rows))
    (work / "scan_shift_tb.sv").write_text(bench(ports, width, cycles))
    (work / "response.txt").unlink(missing_ok=True)

    sources = [work / "scan_shift_tb.sv", Path(netlist).resolve()]
    sources += [PROJECT / model for model in MACRO_MODELS]
    sources += cell_libraries(platform, work)
    start = time.time()
    with open(work / "compile.log", "w") as log:
        command = ["iverilog", "-g2012", "-gno-specify", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")]
        compiled = subprocess.run(command + [str(source) for source in sources], stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode:
        raise SystemExit(f"FAIL iverilog stopped, see {work / 'compile.log'}")
    compiled_at = time.time()
    with open(work / "simulate.log", "w") as log:
        ran = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if ran.returncode or not (work / "response.txt").exists():
        raise SystemExit(f"FAIL vvp stopped, see {work / 'simulate.log'}")
    print(f"scan shift: {cycles} cycles at {PERIOD_NS} ns, compile {compiled_at - start:.0f} s, "
          f"simulation {time.time() - compiled_at:.0f} s")

    lines = (work / "response.txt").read_text().split()
    if len(lines) != cycles:
        raise SystemExit(f"FAIL {len(lines)} of {cycles} cycles in the response")
    return {chain["index"]: "".join(line[width - 1 - chain["index"]] for line in lines) for chain in chains}


# cycles until the pattern leaves the chain, and whether it comes out inverted
def emergence(bits, observed):
    for inverted in (0, 1):
        position = observed.find("".join(str(bit ^ inverted) for bit in bits))
        if position >= 0:
            return position + 1, inverted
    return None, None


def cut_netlist(netlist, chain, work):
    position = len(chain["flops"]) // 2
    flop = chain["flops"][position]
    text = Path(netlist).read_text()
    start = text.find(f" \\{flop} ")
    if start < 0:
        start = text.find(f" {flop} ")
    if start < 0:
        raise SystemExit(f"FAIL {flop} is not in {netlist}")
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.SI\s*\([^()]*\)", ".SI()", statement)
    if cut == statement:
        raise SystemExit(f"FAIL {flop} has no SI to disconnect")
    target = work / f"cut_chain_{chain['index']}.v"
    target.write_text(text[:start] + cut + text[end:])
    print(f"scan shift: SI of flop {position} of chain {chain['index']} ({flop}) disconnected in {target}")
    return target


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain map written by flow/scan_stitch.tcl")
    parser.add_argument("--top", default="ettringite_bin")
    parser.add_argument("--work", default=str(PROJECT / "build" / "scan" / "shift"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--cut-chain", type=int, help="disconnect one SI of this chain in a copy and pass only if that chain alone fails")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    platform = Path(arguments.platform)
    for name in CELL_FILES:
        if not (platform / "verilog" / "stdcell" / name).exists():
            raise SystemExit(f"FAIL no cell model {name} under {platform}")

    chains = read_chains(arguments.chains)
    netlist = Path(arguments.netlist)
    if arguments.cut_chain is not None:
        chain = next((chain for chain in chains if chain["index"] == arguments.cut_chain), None)
        if chain is None:
            raise SystemExit(f"FAIL no chain {arguments.cut_chain} in {arguments.chains}")
        netlist = cut_netlist(netlist, chain, work)
    ports, cells, aliases = read_netlist(netlist, arguments.top)
    failures = []

    # flops on the chains and off them
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    plain = sorted(name for name, (cell, _) in cells.items() if PLAIN_STORAGE.match(cell))
    mapped = [flop for chain in chains for flop in chain["flops"]]
    repeated = len(mapped) - len(set(mapped))
    missing = sorted(scan_flops - set(mapped))
    print(f"scan shift: {len(scan_flops)} scan flops, {len(mapped)} on chains, {len(plain)} without scan:")
    for name in plain:
        print(f"  {name} ({cells[name][0]})")
    if repeated:
        failures.append(f"{repeated} flops stand on more than one chain")
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, {missing[0]} first")
    if len(plain) != 4 or not all(SYNCHRONIZER_FLOP.match(name) for name in plain):
        failures.append("the flops without scan are not exactly the four reset synchronizer stages")
    for chain in chains:
        wanted = "fabric_clk" if chain["index"] == FABRIC_CHAIN else "core_clk"
        if chain["clock"] != wanted:
            failures.append(f"chain {chain['index']} is on {chain['clock']}, not {wanted}")
        if "meta_q" in chain["flops"][-1]:
            failures.append(f"chain {chain['index']} ends on a synchronizer's first stage")

    traced = trace_chains(chains, cells, aliases)
    patterns = patterns_for(chains)
    observed = simulate(netlist, ports, chains, patterns, platform, work)

    broken = set()
    print(f"{'chain':>5} {'clock':>10} {'length':>7} {'shifted':>8} {'inverted':>9}  result")
    for chain in chains:
        index = chain["index"]
        problems, inversions = traced[index]
        cycles, inverted = emergence(patterns[index], observed[index])
        if cycles is None:
            result = "pattern never reached scan_out"
        elif cycles != chain["length"]:
            result = f"pattern took {cycles} cycles"
        elif inverted != (chain["length"] + inversions) % 2:
            result = "pattern came out with the wrong polarity"
        elif problems:
            result = "netlist differs from the chain map"
        else:
            result = "ok"
        if result != "ok":
            broken.add(index)
            failures.append(f"chain {index}: {result}")
        shifted = "-" if cycles is None else str(cycles)
        polarity = "-" if inverted is None else ("yes" if inverted else "no")
        print(f"{index:>5} {chain['clock']:>10} {chain['length']:>7} {shifted:>8} {polarity:>9}  {result}")
        for problem in problems[:5]:
            print(f"        {problem}")

    if arguments.cut_chain is not None:
        if broken == {arguments.cut_chain}:
            print(f"scan shift negative: PASS, the cut chain {arguments.cut_chain} fails and no other")
            return 0
        print(f"scan shift negative: FAIL, chains {sorted(broken)} fail, expected [{arguments.cut_chain}]")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
