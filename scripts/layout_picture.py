import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x64.lef",
]
SRAMS = {"fakeregfile_128x64", "fakeram_256x64"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# datatypes of the reader, kept apart so that supply straps, via stacks and signal wires
# can be styled on their own
WIRE = 0
LABEL = 1
PIN = 2
SPECIAL = 5
VIA = 6

# cell groups by instance name, first match wins
GROUPS = [
    ("physical", re.compile(r"^(PHY_EDGE|TAP_|FILLER)")),
    ("pair0", re.compile(r"^u_pair0\.")),
    ("pair1", re.compile(r"^u_pair1\.")),
    ("pair2", re.compile(r"^u_pair2\.")),
    ("l2", re.compile(r"^u_l2_stage\.")),
]
# names that synthesis and repair make up carry no hierarchy
UNNAMED = re.compile(r"^(_\d+_|[a-z_]+\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SUPPLY_PIN = re.compile(r"\+ USE (POWER|GROUND)\b")
PIN_PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)")
# clock, reset and select nets would join every group
FANOUT_LIMIT = 12


def fail(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.exit(1)


def write_def(odb, def_path, work):
    if not os.path.isfile(odb):
        fail(f"no database {odb}")
    os.makedirs(work, exist_ok=True)
    if os.path.exists(def_path):
        os.remove(def_path)
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\n")
        handle.write(f"write_def {{{os.path.abspath(def_path)}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(def_path) or os.path.getsize(def_path) == 0:
        sys.stderr.write(result.stdout)
        fail(f"openroad could not write {def_path}")


def read_layout(def_path):
    lefs = [os.path.join(LEF_DIR, name) for name in LEFS]
    for lef in lefs:
        if not os.path.isfile(lef) or not os.access(lef, os.R_OK):
            fail(f"cannot read {lef}")

    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    # mode 0 leaves LEF macros as empty ghost cells in this KLayout build
    config.macro_resolution_mode = 1
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.routing_datatype = WIRE
    config.labels_datatype = LABEL
    config.pins_datatype = PIN
    config.special_routing_datatype = SPECIAL
    config.via_geometry_datatype = VIA
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def layer(layout, name, datatype):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        return None
    info = layout.get_info(index)
    return layout.find_layer(db.LayerInfo(info.layer, datatype))


def section(text, keyword):
    start = text.find(f"\n{keyword} ")
    if start < 0:
        return []
    end = text.find(f"\nEND {keyword}", start)
    return text[start:end].split(";\n")[1:]


def read_connectivity(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = 1.0 / int(units.group(1)) if units else 0.001

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        place = PIN_PLACEMENT.search(statement)
        if place and not SUPPLY_PIN.search(statement):
            pins[name] = db.DPoint(int(place.group(1)) * scale, int(place.group(2)) * scale)

    nets = []
    for statement in section(text, "NETS"):
        head = statement.split("+", 1)[0]
        members = []
        for first, second in CONNECTION.findall(head):
            if first == "PIN":
                members.append(("pin", second.replace("\\", "")))
            else:
                members.append(("cell", first.replace("\\", "")))
        if 2 <= len(members) <= FANOUT_LIMIT:
            nets.append(members)
    return nets, pins


def cell_groups(names, nets):
    groups = {}
    open_names = []
    for name in names:
        for group, pattern in GROUPS:
            if pattern.match(name):
                groups[name] = group
                break
        else:
            if UNNAMED.match(name):
                open_names.append(name)
            else:
                groups[name] = "logic"

    # Flat synthesis leaves most gates without a hierarchical name, so each one takes the
    # most common group among its neighbours, round by round outward from the registers.
    neighbours = {}
    for members in nets:
        cells = [name for kind, name in members if kind == "cell"]
        for name in cells:
            neighbours.setdefault(name, []).extend(other for other in cells if other != name)
    while open_names:
        found = {}
        for name in open_names:
            votes = {}
            for other in neighbours.get(name, ()):
                group = groups.get(other)
                if group is not None and group != "physical":
                    votes[group] = votes.get(group, 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        groups.update(found)
        open_names = [name for name in open_names if name not in found]
    for name in open_names:
        groups[name] = "logic"
    return groups


def build_picture_layers(layout, def_path, width):
    top = layout.top_cell()
    instances = []
    missing = set()
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        if instance.cell.bbox().empty():
            missing.add(instance.cell.name)
        instances.append((name, instance))
    if missing:
        fail(f"no LEF macro for {', '.join(sorted(missing))}")

    nets, pin_points = read_connectivity(def_path)
    groups = cell_groups([name for name, _ in instances], nets)
    boxes = {name: db.Region() for name in ("sram", "physical", "logic", "pair0", "pair1", "pair2", "l2")}
    for name, instance in instances:
        group = "sram" if instance.cell.name in SRAMS else groups[name]
        boxes[group].insert(instance.bbox())

    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    die = top.bbox_per_layer(outline) if outline is not None else db.Box()
    if die.empty():
        fail("no die area in the DEF")

    # signal pins are far below one pixel, so each is drawn as a square of four pixels
    half = 2 * die.width() * layout.dbu / width
    pins = db.Region()
    for point in pin_points.values():
        pins.insert(db.DBox(point.x - half, point.y - half, point.x + half, point.y + half).to_itype(layout.dbu))

    shapes = {"die": db.Region(die), "pins": pins}
    for name in ("REGIONS", "PLACEMENT_BLK"):
        index = layout.find_layer(db.LayerInfo(name))
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        shapes[name] = region
    for name in ROUTING_LAYERS:
        for datatype, suffix in ((SPECIAL, "supply"), (WIRE, "wire")):
            index = layer(layout, name, datatype)
            region = db.Region()
            if index is not None:
                region.insert(top.shapes(index))
            shapes[f"{name}.{suffix}"] = region
    shapes.update(boxes)

    # Before routing, straight lines along the nets of the pass-through stage (pin, buffer,
    # flop) mark its strip. A routed database shows the wires instead.
    routed = any(not shapes[f"{name}.wire"].is_empty() for name in ROUTING_LAYERS)
    centres = {name: instance.dbbox().center() for name, instance in instances}
    flylines = db.Region()
    for members in ([] if routed else nets):
        if all(kind == "pin" or groups.get(name) == "l2" for kind, name in members):
            points = [pin_points.get(name) if kind == "pin" else centres.get(name) for kind, name in members]
            points = sorted((point for point in points if point is not None), key=lambda point: point.y)
            if len(points) >= 2:
                flylines.insert(db.DPath(points, 0.3).to_itype(layout.dbu))
    shapes["flylines"] = flylines

    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    numbers = {}
    for number, (name, region) in enumerate(shapes.items(), start=1):
        index = picture.layer(db.LayerInfo(number, 0, name))
        cell.shapes(index).insert(region)
        numbers[name] = number
    counts = {name: boxes[name].count() for name in boxes}
    return picture, die, numbers, counts


# drawn bottom to top: fill, frame, dither pattern (0 solid, 1 hollow, 5 sparse), frame width
STYLES = [
    ("physical", "#e4e4e4", "#e4e4e4", 0, 0),
    ("logic", "#c4c4c4", "#c4c4c4", 0, 0),
    ("pair0", "#88b8e8", "#88b8e8", 0, 0),
    ("pair1", "#90d090", "#90d090", 0, 0),
    ("pair2", "#f0b870", "#f0b870", 0, 0),
    ("l2", "#d070e0", "#d070e0", 0, 0),
    ("PLACEMENT_BLK", None, "#909090", 1, 1),
    ("sram", "#3b4b6b", "#101828", 0, 1),
    ("REGIONS", None, "#8000a0", 1, 1),
    ("M2.wire", "#70b070", "#70b070", 5, 1),
    ("M3.wire", "#6090d0", "#6090d0", 5, 1),
    ("M4.wire", "#40a0a0", "#40a0a0", 5, 1),
    ("M5.wire", "#e06060", "#e06060", 5, 1),
    ("M6.wire", "#e0a040", "#e0a040", 5, 1),
    ("M7.wire", "#8060c0", "#8060c0", 5, 1),
    ("M5.supply", "#505050", "#505050", 2, 0),
    ("M6.supply", "#505050", "#505050", 2, 0),
    ("M7.supply", "#8070b0", "#8070b0", 2, 0),
    ("flylines", "#a020b0", "#a020b0", 7, 0),
    ("die", None, "#000000", 1, 2),
    ("pins", "#e00000", "#e00000", 0, 1),
]


OVERSAMPLING = 3


def render(picture, die, numbers, png, width, hidden):
    margin = int(2.0 / picture.dbu)
    target = die.enlarged(margin, margin)
    height = round(width * target.height() / target.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, frame, dither, line in STYLES:
        if name in hidden or name not in numbers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[name]}/0@1"
        node.name = name
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int((fill or frame)[1:], 16)
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    os.makedirs(os.path.dirname(os.path.abspath(png)), exist_ok=True)
    if os.path.exists(png):
        os.remove(png)
    view.save_image_with_options(png, width, height, 0, OVERSAMPLING, 0, target.to_dtype(picture.dbu), False)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        fail(f"could not write {png}")
    return height


def main():
    parser = argparse.ArgumentParser(description="Render a PNG of a placed or routed database.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", help="DEF written on the way (default: build/picture/<PNG name>.def)")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--hide", default="M2.wire,M3.wire",
                        help="comma-separated picture layers to leave out")
    args = parser.parse_args()

    def_path = args.def_path or os.path.join(ROOT, "build", "picture", os.path.splitext(os.path.basename(args.png))[0] + ".def")
    start = time.time()
    write_def(args.odb, def_path, os.path.dirname(os.path.abspath(def_path)))
    layout = read_layout(def_path)
    picture, die, numbers, counts = build_picture_layers(layout, def_path, args.width)
    hidden = {name.strip() for name in args.hide.split(",") if name.strip()}
    height = render(picture, die, numbers, args.png, args.width, hidden)
    print(f"layout picture: {args.png} {args.width} x {height}, "
          + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f", {time.time() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        fail(str(error))
