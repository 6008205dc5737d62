import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x64.lef",
]

ASPECT = 1.5
START_UTILIZATION = 53.0
START_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 70.0
SYNCHRONIZER_FLOPS = re.compile(r"^u_(core|fabric)_reset\.s[12](_q)?\b")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACROS = {}
for pair in range(3):
    MACROS[f"u_pair{pair}.u_face_even.u_combiner.u_lines.u_macro"] = ("fakeregfile_128x64", pair)
    MACROS[f"u_pair{pair}.u_face_odd.u_combiner.u_lines.u_macro"] = ("fakeregfile_128x64", pair)
    MACROS[f"u_pair{pair}.u_tails.u_ram.u_macro"] = ("fakeram_256x64", pair)


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        status = "ok  " if condition else "FAIL"
        print(f"{status} {label}" + (f": {detail}" if detail else ""))
        if not condition:
            self.failures += 1
        return condition


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise SystemExit(f"FAIL cannot read {what} from '{text}'")


def tcl_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*variable\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = number(match.group(2), f"{match.group(1)} in {path}")
    return settings


def make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def oriented_x(orient, x, y):
    return {"R0": x, "MX": x, "R180": -x, "MY": -x, "R90": -y, "MYR90": -y, "R270": y, "MXR90": y}[orient]


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL {path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(db, os.path.join(LEF_DIR, lef))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL {path} holds no design")
    return db, chip.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed .odb or .def")
    parser.add_argument("--outline", help="outline record of the run (default: outline.txt beside the layout)")
    args = parser.parse_args()

    floorplan = tcl_settings(os.path.join(ROOT, "flow", "floorplan.tcl"))
    config = make_settings(os.path.join(ROOT, "flow", "config.mk"))
    outline_path = args.outline or os.path.join(os.path.dirname(os.path.abspath(args.layout)), "outline.txt")
    _, block = load(args.layout)
    check = Check()

    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # outline
    aspect = die_height / die_width
    check.expect(abs(aspect - ASPECT) < 0.002, "outline height 1.5 times width", f"{aspect:.4f}")

    # utilization at sizing and at placement
    if check.expect(os.path.exists(outline_path), "outline record present", outline_path):
        with open(outline_path) as handle:
            text = handle.read()
        match = re.search(r"cells (\S+) um2, macros (\S+) um2, core (\S+) um2", text)
        if check.expect(match is not None, "outline record readable"):
            cells, macros, sized_core = (number(v, "outline record") for v in match.groups())
            start = 100.0 * (cells + macros) / sized_core
            check.expect(abs(start - START_UTILIZATION) <= START_TOLERANCE,
                         "starting utilization 53% of synthesized cells and macros", f"{start:.2f}%")
            check.expect(abs(sized_core - core_area) < 0.01 * core_area, "core as sized", f"{core_area:.1f} um2")

    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not re.match(r"^(FILLER|DECAP)", master.getName()):
            cell_area += area
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(inst.getName())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check.expect(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" if unplaced else "")
    check.expect(utilization <= PLACED_UTILIZATION_MAX, f"utilization at placement at most {PLACED_UTILIZATION_MAX:.0f}%",
                 f"{utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # macros: names, masters, bands, orientation, core, strips, overlap
    halo = number(config.get("MACRO_ROWS_HALO_X"), "MACRO_ROWS_HALO_X")
    halo_y = number(config.get("MACRO_ROWS_HALO_Y"), "MACRO_ROWS_HALO_Y")
    band_height = (core[3] - core[1]) / 3.0
    west_limit = core[0] + floorplan["west_strip"]
    east_limit = core[2] - floorplan["east_strip"]
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = inst
    check.expect(sorted(found) == sorted(MACROS), "nine SRAMs by instance name", ", ".join(sorted(set(found) ^ set(MACROS))))
    boxes = {}
    for name, (master_name, pair) in sorted(MACROS.items()):
        inst = found.get(name)
        if inst is None:
            continue
        box = box_microns(block, inst.getBBox())
        boxes[name] = box
        check.expect(inst.getMaster().getName() == master_name, f"{name} is a {master_name}", inst.getMaster().getName())
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", inst.getPlacementStatus())
        west_pins = True
        orient = inst.getOrient()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        outline_left = min(oriented_x(orient, x, y) for x in (0, width) for y in (0, height))
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    left = min(oriented_x(orient, x, y) for x in (geometry.xMin(), geometry.xMax())
                               for y in (geometry.yMin(), geometry.yMax()))
                    if microns(block, left - outline_left) > 0.1:
                        west_pins = False
        check.expect(west_pins, f"{name} pins on its west edge", inst.getOrient())
        check.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"{name} inside the core", "%.2f %.2f %.2f %.2f" % box)
        check.expect(west_limit <= box[0] and box[2] <= east_limit, f"{name} between the west and east strips")
        band = (core[1] + pair * band_height, core[1] + (pair + 1) * band_height)
        check.expect(band[0] <= box[1] and box[3] <= band[1], f"{name} in pair band {pair}",
                     f"{box[1]:.2f}..{box[3]:.2f} in {band[0]:.2f}..{band[1]:.2f}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            check.expect(not overlaps(boxes[first], boxes[second], 2 * halo + floorplan["hold_channel"]),
                         f"channel between {first} and {second}")

    # keep-outs: no cell in a macro halo, a soft blockage in front of each macro's pins
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        cell = box_microns(block, inst.getBBox())
        for name, box in boxes.items():
            if overlaps(cell, (box[0] - halo + 0.001, box[1] - halo_y + 0.001, box[2] + halo - 0.001, box[3] + halo_y - 0.001)):
                intruders.append(f"{inst.getName()} at {name}")
    check.expect(not intruders, "no cell inside a macro halo", "; ".join(intruders[:5]))
    soft = [box_microns(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for name, box in sorted(boxes.items()):
        channel = (box[0] - halo - floorplan["hold_channel"], box[1], box[0] - halo, box[3])
        covered = any(b[0] <= channel[0] + 0.06 and b[2] >= channel[2] - 0.06 and b[1] <= channel[1] + 0.3 and b[3] >= channel[3] - 0.3
                      for b in soft)
        check.expect(covered, f"hold channel kept in front of {name}")

    # ports: sides and layers
    pins = {}
    for bterm in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), box_microns(block, box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = (bterm.getSigType(), shapes)
    misplaced = []
    for name, (kind, shapes) in sorted(pins.items()):
        if kind in ("POWER", "GROUND"):
            continue
        if not shapes:
            misplaced.append(f"{name} unplaced")
            continue
        layer, box = shapes[0]
        if name.startswith("l2_return_in"):
            side_ok = abs(box[1] - die[1]) < 0.001
        elif name.startswith("l2_return_out"):
            side_ok = abs(box[3] - die[3]) < 0.001
        else:
            side_ok = abs(box[0] - die[0]) < 0.001 and layer == "M4"
        if not side_ok:
            misplaced.append(f"{name} on {layer} at {box[0]:.3f} {box[1]:.3f}")
    check.expect(not misplaced, "ports on their edges (pass-through south and north, the rest west on M4)",
                 "; ".join(misplaced[:5]))

    # pass-through columns: same x and layer, M5 and M7 alternately, in the east strip, clear of supply wires
    supply_columns = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layers = [box.getTechVia().getTopLayer(), box.getTechVia().getBottomLayer()] if box.getTechVia() else []
                    for layer in layers:
                        supply_columns.append((layer.getName(), box_microns(block, box)))
                else:
                    supply_columns.append((box.getTechLayer().getName(), box_microns(block, box)))
    clearance = floorplan["strap_clearance"]
    bus_bits = sorted(int(m.group(1)) for m in (re.match(r"l2_return_in\[(\d+)\]$", n) for n in pins) if m)
    misaligned = []
    blocked = []
    for bit in bus_bits:
        entry_in = pins.get(f"l2_return_in[{bit}]")
        entry_out = pins.get(f"l2_return_out[{bit}]")
        if not entry_in or not entry_out or not entry_in[1] or not entry_out[1]:
            misaligned.append(f"bit {bit} unplaced")
            continue
        layer_in, box_in = entry_in[1][0]
        layer_out, box_out = entry_out[1][0]
        x_in = (box_in[0] + box_in[2]) / 2
        x_out = (box_out[0] + box_out[2]) / 2
        wanted = "M5" if bit % 2 == 0 else "M7"
        if layer_in != layer_out or abs(x_in - x_out) > 0.0005 or layer_in != wanted:
            misaligned.append(f"bit {bit}: {layer_in} {x_in:.3f} / {layer_out} {x_out:.3f}")
        if not (east_limit <= box_in[0] and box_in[2] <= core[2]):
            misaligned.append(f"bit {bit} outside the east strip at {x_in:.3f}")
        for layer, box in supply_columns:
            if layer == layer_in and box[0] < box_in[2] + clearance and box_in[0] < box[2] + clearance:
                blocked.append(f"bit {bit} {layer_in} at {x_in:.3f}")
                break
    check.expect(len(bus_bits) == 288, "288 pass-through bits", str(len(bus_bits)))
    check.expect(not misaligned, "pass-through bit i in and out at one x and layer, M5 and M7 alternately",
                 "; ".join(misaligned[:5]))
    check.expect(not blocked, "pass-through columns clear of the supply straps and via stacks", "; ".join(blocked[:5]))

    # l2 stage fence
    regions = [r for r in block.getRegions() if r.getName() == "l2_stage"]
    if check.expect(len(regions) == 1, "l2 stage fence present"):
        fence = [box_microns(block, b) for b in regions[0].getBoundaries()]
        flops = [inst for inst in block.getInsts()
                 if inst.getName().startswith("u_l2_stage.") and SEQUENTIAL.match(inst.getMaster().getName())]
        check.expect(len(flops) == len(bus_bits), "one l2 stage flop a bit", str(len(flops)))
        outside = [inst.getName() for inst in flops if not inst.isPlaced() or not any(
            b[0] <= microns(block, inst.getBBox().xMin()) and microns(block, inst.getBBox().xMax()) <= b[2] and
            b[1] <= microns(block, inst.getBBox().yMin()) and microns(block, inst.getBBox().yMax()) <= b[3] for b in fence)]
        check.expect(not outside, "l2 stage flops inside the fence", "; ".join(outside[:5]))
        check.expect(all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in flops), "l2 stage flops fixed")
        check.expect(all(east_limit <= b[0] and b[2] <= core[2] for b in fence), "fence inside the east strip")

    # routing layers and supply pins
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    check.expect(high == "M7" and low in ("M1", "M2"), "signal routing within M1 to M7", f"{low} to {high}")
    high_pins = [n for n, (kind, shapes) in pins.items() if kind not in ("POWER", "GROUND")
                 for layer, _ in shapes if layer not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")]
    check.expect(not high_pins, "signal pins on M7 or below", ", ".join(high_pins[:5]))
    for supply in ("VDD", "VSS"):
        entry = pins.get(supply)
        layers = sorted({layer for layer, _ in entry[1]}) if entry else []
        check.expect(layers == ["M9"], f"{supply} pins on M9", ",".join(layers) or "none")

    # scan: every flop a scan flop except the four synchronizer stages
    plain = []
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not SEQUENTIAL.match(master):
            continue
        if master.startswith("SDF"):
            scan += 1
            if SYNCHRONIZER_FLOPS.match(inst.getName()):
                plain.append(f"{inst.getName()} scanned")
        elif not SYNCHRONIZER_FLOPS.match(inst.getName()):
            plain.append(f"{inst.getName()} ({master})")
        else:
            plain.append(None)
    synchronizers = plain.count(None)
    others = [p for p in plain if p]
    check.expect(synchronizers == 4, "four synchronizer flops outside the chains", str(synchronizers))
    check.expect(not others and scan > 0, "every other flop a scan flop", f"{scan} scan flops; " + "; ".join(others[:5]))

    print(f"floorplan check: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
