#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

# units by the first levels of the instance name
UNITS = [
    ("intake", r"u_intake"),
    ("setup", r"u_setup"),
    ("skew queues (6)", r"u_pair\d\.u_face_(even|odd)\.u_queue"),
    ("walkers (6)", r"u_pair\d\.u_face_(even|odd)\.u_walker"),
    ("write combiners (6)", r"u_pair\d\.u_face_(even|odd)\.u_combiner"),
    ("tail units (3)", r"u_pair\d\.u_tails"),
    ("allocator", r"u_alloc"),
    ("eviction and AXI", r"u_(evict|axi)"),
    ("registers and synchronizers", r"u_(ahb|config_sync|status_sync|core_reset|fabric_reset)"),
    ("pass-through", r"u_l2_stage"),
]
TOP_LEVEL = "pass control and event counts"
UNASSIGNED = "not attributed"

# cells that the flow adds, by the names that its steps give them
ADDED = [
    ("clock tree", r"clkbuf_.*|clkload\d+|delaybuf_\d+_\w*|clock_(delay|split|sram|sram_delay)_\d+|\w+_clk_entry"),
    ("hold buffers", r"hold\d+"),
    ("repair buffers", r"(place|wire|load_slew|rebuffer|split|max_cap|max_length|fanout)\d+|eco_slew_buffer_\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("scan", r"scan_(enable_buffer|in_buffer|out_buffer|tie)_\w+"),
]
TIES = "ties"
PHYSICAL = [("fillers", ("CORE_SPACER",)), ("taps and end caps", ("CORE_WELLTAP", "ENDCAP"))]

# ports that belong to one unit, for logic that drives an output or hangs off an input
PORTS = [
    ("intake", r"vtx_\w+"),
    ("eviction and AXI", r"axi_\w+"),
    ("registers and synchronizers", r"ahb_\w+|irq"),
    ("pass-through", r"l2_return_(in|out)"),
]

ORDER = [name for name, _ in UNITS] + [TOP_LEVEL]
UNIT_PATTERNS = [(name, re.compile(pattern + r"\.")) for name, pattern in UNITS]
ADDED_PATTERNS = [(name, re.compile(pattern + "$")) for name, pattern in ADDED]
PORT_PATTERNS = [(name, re.compile(r"(%s)(\[\d+\])?$" % pattern)) for name, pattern in PORTS]
ANONYMOUS = re.compile(r"_\d+_$")
FLOP = re.compile(r"(S?DF|DHL|DLL)")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.macros = set()
        self.physical = collections.Counter()
        self.ports_in = []
        self.ports_out = []
        self.port_nets = {}

    def add_instance(self, name, master, connections):
        self.masters[name] = master
        self.pins[name] = connections
        for net, is_output in connections:
            (self.drivers if is_output else self.sinks)[net].append(name)

    def add_port(self, name, net, is_output):
        (self.sinks if is_output else self.drivers)[net].append(("port", name))


def unit_of_name(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    if name.startswith("u_cg_"):
        return TOP_LEVEL
    if "." in name:
        raise SystemExit(f"cell_count: {name} lies in no known unit")
    return None


def unit_of_port(name):
    for unit, pattern in PORT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def classify(name, master, ties):
    if master in ties:
        return TIES
    for row, pattern in ADDED_PATTERNS:
        if pattern.match(name):
            return row
    if ANONYMOUS.match(name):
        return None
    unit = unit_of_name(name)
    if unit is not None:
        return unit
    if "$" in name:
        return TOP_LEVEL
    raise SystemExit(f"cell_count: {name} ({master}) matches no unit and no flow step")


def label_of(node, labels):
    if isinstance(node, tuple):
        return unit_of_port(node[1])
    return labels.get(node)


def spread(design, labels, seeds, upstream):
    frontier = seeds
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for node in frontier:
            unit = label_of(node, labels)
            if unit is None:
                continue
            if isinstance(node, tuple):
                nets = [design.port_nets[node[1]]]
            else:
                nets = [net for net, is_output in design.pins[node] if is_output != upstream]
            for net in nets:
                for other in (design.drivers if upstream else design.sinks).get(net, ()):
                    if not isinstance(other, tuple) and other not in labels:
                        votes[other][unit] += 1
        frontier = []
        for inst, counter in votes.items():
            labels[inst] = max(counter, key=lambda unit: (counter[unit], -ORDER.index(unit)))
            frontier.append(inst)


# Logic between units is counted with the unit whose registers, macro pins or ports it
# reaches first through its fan-out. Only logic with no such path is counted by its fan-in.
def attribute(design, labels):
    spread(design, labels, list(labels) + [("port", name) for name in design.ports_out], upstream=True)
    spread(design, labels, list(labels) + [("port", name) for name in design.ports_in], upstream=False)


def count(design, ties):
    labels = {}
    rows = {}
    for name, master in design.masters.items():
        row = classify(name, master, ties)
        rows[name] = row
        if row in ORDER:
            labels[name] = row
    for name in design.macros:
        labels[name] = unit_of_name(name)
    attribute(design, labels)

    table = collections.OrderedDict((row, [0, 0]) for row in ORDER + [UNASSIGNED] + [r for r, _ in ADDED] + [TIES])
    for name, master in design.masters.items():
        if name in design.macros:
            continue
        row = rows[name] or labels.get(name, UNASSIGNED)
        table[row][0] += 1
        if FLOP.match(master):
            table[row][1] += 1
    return table


# netlist from synthesis, with pin directions from the kit's LEF
def read_lef_directions(lef_dir):
    directions = {}
    macro = pin = None
    for path in sorted(Path(lef_dir).glob("*.lef")):
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                # bus pins are listed bit by bit, and a netlist names the whole bus
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not directions:
        raise SystemExit(f"cell_count: no LEF macros in {lef_dir}")
    return directions


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)|(\d+'[bhdo][0-9a-fA-FxzXZ_]+)|([.(){},]))")


def tokens(text, where):
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"cell_count: cannot read '{text[position:position + 40]}' in {where}")
        escaped, plain, constant, mark = match.groups()
        if escaped:
            yield "net", "\\" + escaped[1:]
        elif plain:
            yield "net", re.sub(r"\s+", "", plain)
        elif constant:
            yield "constant", constant
        else:
            yield "mark", mark
        position = match.end()


def read_verilog(path, directions):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    design = Design()
    modules = ends = 0
    instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    declaration = re.compile(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)

    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            ends += 1
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"cell_count: {path} has assign statements, which this reader does not join")

        match = declaration.match(statement)
        if match:
            kind, _, high, low, names = match.groups()
            if kind == "wire":
                continue
            if kind == "inout":
                raise SystemExit(f"cell_count: inout port in {path}")
            for name in [n.strip() for n in names.split(",")]:
                bits = [name] if high is None else [f"{name}[{b}]" for b in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    design.port_nets[bit] = bit
                    (design.ports_out if kind == "output" else design.ports_in).append(bit)
                    design.add_port(bit, bit, kind == "output")
            continue

        match = instance.match(statement)
        if not match:
            raise SystemExit(f"cell_count: cannot read statement '{statement[:60]}' in {path}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        if master not in directions:
            raise SystemExit(f"cell_count: {master} of {name} is in no LEF")
        connections = []
        pin = None
        depth = 0
        for kind, value in tokens(body, name):
            if kind == "mark" and value == "." and depth == 0:
                pin = None
            elif kind == "net" and pin is None and depth == 0:
                pin = value
                if pin not in directions[master]:
                    raise SystemExit(f"cell_count: {master} has no pin {pin} in its LEF")
            elif kind == "mark" and value == "(":
                depth += 1
            elif kind == "mark" and value == ")":
                depth -= 1
            elif kind == "net":
                direction = directions[master][pin]
                if direction == "INOUT":
                    raise SystemExit(f"cell_count: {master}/{pin} is inout")
                connections.append((value, direction == "OUTPUT"))
        design.add_instance(name, master, connections)
        if master.startswith(("fakeram", "fakeregfile")):
            design.macros.add(name)

    if modules != 1 or ends != 1:
        raise SystemExit(f"cell_count: {path} holds {modules} modules and {ends} ends, a flat netlist has one of each")
    if not design.masters:
        raise SystemExit(f"cell_count: no cells in {path}")
    ties = {m for m in design.masters.values() if m.startswith(("TIEHI", "TIELO"))}
    return design, ties


# final layout, read in OpenROAD's Python
def read_odb(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None:
        raise SystemExit(f"cell_count: {path} holds no design")
    block = chip.getBlock()
    design = Design()
    ties = set()

    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        is_output = bterm.getIoType() == "OUTPUT"
        design.port_nets[name] = net.getName()
        (design.ports_out if is_output else design.ports_in).append(name)
        design.add_port(name, net.getName(), is_output)

    for inst in block.getInsts():
        master = inst.getMaster()
        kind = str(master.getType())
        if any(kind.startswith(prefix) for _, prefixes in PHYSICAL for prefix in prefixes):
            row = next(r for r, prefixes in PHYSICAL if any(kind.startswith(p) for p in prefixes))
            design.physical[row] += 1
            continue
        if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
            ties.add(master.getName())
        connections = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            connections.append((net.getName(), iterm.isOutputSignal()))
        design.add_instance(inst.getName(), master.getName(), connections)
        if master.isBlock():
            design.macros.add(inst.getName())
    return design, ties


def print_table(table, design, source, style):
    total = sum(cells for cells, _ in table.values())
    flops = sum(f for _, f in table.values())
    rows = [(row, cells, f) for row, (cells, f) in table.items() if cells or row in ORDER]
    if style == "rst":
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - part\n     - cells\n     - flops\n     - share")
        for row, cells, f in rows:
            print(f"   * - {row}\n     - {cells:,}\n     - {f:,}\n     - {100 * cells / total:.1f}%")
        print(f"   * - total\n     - {total:,}\n     - {flops:,}\n     - 100.0%")
    else:
        print(f"cells of {source}")
        print(f"{'part':34} {'cells':>8} {'flops':>8} {'share':>7}")
        for row, cells, f in rows:
            print(f"{row:34} {cells:8,} {f:8,} {100 * cells / total:6.1f}%")
        print(f"{'total':34} {total:8,} {flops:8,} {100.0:6.1f}%")
    print()
    print(f"not counted: {len(design.macros)} SRAM macros" +
          "".join(f", {n:,} {row}" for row, n in design.physical.items()))


def main():
    parser = argparse.ArgumentParser(description="Cells of ettringite_bin by unit and by flow step.")
    parser.add_argument("design", help="flat netlist (.v) or, under openroad -python, a database (.odb)")
    parser.add_argument("--lef-dir", help="LEF folder of the kit, for the pin directions of a netlist")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    path = Path(args.design)
    if not path.is_file():
        raise SystemExit(f"cell_count: no file {path}")
    if path.suffix == ".odb":
        design, ties = read_odb(path)
    else:
        lef_dir = args.lef_dir
        if lef_dir is None:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
            lef_dir = os.path.join(platform, "lef")
        design, ties = read_verilog(path, read_lef_directions(lef_dir))

    table = count(design, ties)
    print_table(table, design, path, "rst" if args.rst else "text")
    if table[UNASSIGNED][0]:
        print(f"cell_count: {table[UNASSIGNED][0]} cells reach no unit through fan-out or fan-in", file=sys.stderr)


if __name__ == "__main__":
    main()
