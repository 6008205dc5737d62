import argparse
import math
import os
import sys

import odb

BUMP_PITCH = 43.2
PAD_WIDTH = 20.0
SLICE = 4.0
LAYER = "M9"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def supply_net(block, kind):
    nets = [net for net in block.getNets() if net.getSigType() == kind]
    if len(nets) != 1:
        fail(f"expected one {kind} net, found {len(nets)}")
    return nets[0]


def wires(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        fail(f"net {net.getName()} has no {LAYER} wire")
    return boxes


# Straps are taken as whole columns from their lowest to their highest box. A strap
# that is cut somewhere is caught afterwards, when the points are checked against
# the boxes themselves.
def columns(net, boxes):
    spans = {}
    for x_min, y_min, x_max, y_max in boxes:
        if x_max - x_min >= y_max - y_min:
            fail(f"{LAYER} wire of {net.getName()} at x {x_min}..{x_max} is not a vertical strap")
        low, high = spans.get((x_min, x_max), (y_min, y_max))
        spans[(x_min, x_max)] = (min(low, y_min), max(high, y_max))
    return sorted((x_min, low, x_max, high) for (x_min, x_max), (low, high) in spans.items())


def centre(column):
    return (column[0] + column[2]) / 2


# one point at the centre of each slice of strap under the pad
def pad_points(column, x, y, pad, slice_length):
    left, right = max(column[0], x - pad / 2), min(column[2], x + pad / 2)
    bottom, top = max(column[1], y - pad / 2), min(column[3], y + pad / 2)
    if left > right or bottom >= top:
        return []
    count = max(1, math.ceil((top - bottom) / slice_length - 1e-6))
    step = (top - bottom) / count
    return [((left + right) / 2, bottom + (k + 0.5) * step) for k in range(count)]


def on_wire(point, boxes):
    x, y = point
    return any(x_min <= x <= x_max and y_min <= y <= y_max for x_min, y_min, x_max, y_max in boxes)


def main():
    parser = argparse.ArgumentParser(description="supply feed points under the flip-chip bumps")
    parser.add_argument("database", help="database with the power grid (.odb)")
    parser.add_argument("output", help="TOML fragment to write")
    parser.add_argument("--pitch", type=float, default=BUMP_PITCH, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=PAD_WIDTH, help="bump pad width in um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="a power bump, in um (default: over the west strap pair, on the south edge)")
    args = parser.parse_args()

    block = load(args.database)
    dbu = block.getDbUnitsPerMicron()
    digits = max(0, math.ceil(math.log10(dbu)))
    die = block.getDieArea()
    power = supply_net(block, "POWER")
    ground = supply_net(block, "GROUND")
    boxes = {net: wires(net) for net in (power, ground)}
    straps = {net: columns(net, boxes[net]) for net in (power, ground)}

    # bump array in database units
    pitch = round(args.pitch * dbu)
    pad = round(args.pad * dbu)
    if args.origin:
        origin_x, origin_y = (round(value * dbu) for value in args.origin)
    else:
        origin_x = round((centre(straps[power][0]) + centre(straps[ground][0])) / 2)
        origin_y = die.yMin()
    first_i = -math.ceil((origin_x - die.xMin() + pad / 2) / pitch)
    last_i = math.ceil((die.xMax() - origin_x + pad / 2) / pitch)
    first_j = -math.ceil((origin_y - die.yMin() + pad / 2) / pitch)
    last_j = math.ceil((die.yMax() - origin_y + pad / 2) / pitch)

    # VDD and VSS bumps alternate along rows and columns
    points = {power: [], ground: []}
    bumps = {power: 0, ground: 0}
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            net = power if (i + j) % 2 == 0 else ground
            x, y = origin_x + i * pitch, origin_y + j * pitch
            found = []
            for column in straps[net]:
                found += pad_points(column, x, y, pad, SLICE * dbu)
            inside = die.xMin() <= x <= die.xMax() and die.yMin() <= y <= die.yMax()
            if inside and not found:
                fail(f"{net.getName()} bump at ({x / dbu:.{digits}f}, {y / dbu:.{digits}f}) "
                     f"lies over no {LAYER} strap of its net")
            if found:
                bumps[net] += 1
            points[net] += [(round(px), round(py)) for px, py in found]

    # every point on a wire of its own net
    for net in (power, ground):
        stray = [point for point in points[net] if not on_wire(point, boxes[net])]
        for x, y in stray:
            print(f"FAIL {net.getName()} point ({x / dbu:.{digits}f}, {y / dbu:.{digits}f}) "
                  f"lies on no {LAYER} wire of the net")
        if stray:
            sys.exit(1)

    lines = ["# generated by scripts/power_sources.py",
             f"# bumps on a {args.pitch:g} um checkerboard with {args.pad:g} um pads, "
             f"{power.getName()} bump at ({origin_x / dbu:.{digits}f}, {origin_y / dbu:.{digits}f}), "
             f"from {os.path.basename(args.database)}",
             "[power]"]
    for net in (power, ground):
        lines.append(f"sources.{net.getName()} = [")
        lines += [f'  ["{LAYER}", {x / dbu:.{digits}f}, {y / dbu:.{digits}f}],' for x, y in points[net]]
        lines.append("]")
        print(f"{net.getName()}: {bumps[net]} bumps, {len(points[net])} points on {len(straps[net])} {LAYER} straps")

    temporary = args.output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, args.output)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
