"""Map of the detailed router's violations over the die, as a PNG and a short text summary.

Usage: python3 scripts/drc_map.py RESULTS_DIR DRC_REPORT PNG
RESULTS_DIR holds outline.txt and 2_2_floorplan_macro.tcl of the variant.
"""
import collections
import os
import re
import struct
import sys
import zlib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
PIXEL_UM = 0.5
BIN_UM = 2.0
TILE_UM = 10.0

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
TYPE = re.compile(r"^violation type: (.+)$")
MACRO = re.compile(r"-macro_name \{(\S+)\} -location \{([-\d.]+) ([-\d.]+)\}")


def fail(message):
    print(f"drc map: FAIL {message}")
    sys.exit(1)


def read_violations(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    violations = []
    kind = None
    with open(path) as handle:
        for line in handle:
            match = TYPE.match(line.strip())
            if match:
                kind = match.group(1)
                continue
            match = BBOX.search(line)
            if match:
                if kind is None:
                    fail(f"{path}: a box before any violation type")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
    return violations


def read_die(results):
    path = os.path.join(results, "outline.txt")
    if not os.path.isfile(path):
        fail(f"no outline {path}")
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "die":
            return float(fields[3]), float(fields[4])
    fail(f"{path} has no die line")


def macro_size(master):
    path = os.path.join(LEF_DIR, f"{master}.lef")
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
    if not match:
        fail(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_macros(results):
    path = os.path.join(results, "2_2_floorplan_macro.tcl")
    if not os.path.isfile(path):
        fail(f"no macro placement {path}")
    macros = []
    for name, x, y in MACRO.findall(open(path).read()):
        master = "fakeram_256x64" if "u_tails" in name else "fakeregfile_128x64"
        width, height = macro_size(master)
        macros.append((float(x), float(y), float(x) + width, float(y) + height))
    if not macros:
        fail(f"{path} places no macro")
    return macros


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat(count, peak):
    # white through yellow to red, by the share of the busiest bin
    share = min(1.0, count / peak) ** 0.5
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def main():
    if len(sys.argv) != 4:
        fail("usage: drc_map.py RESULTS_DIR DRC_REPORT PNG")
    results, report, png = sys.argv[1:]
    violations = read_violations(report)
    die_width, die_height = read_die(results)
    macros = read_macros(results)

    bins = collections.Counter()
    tiles = collections.Counter()
    by_layer = collections.Counter()
    by_kind = collections.Counter()
    for kind, layer, x, y in violations:
        bins[(int(x / BIN_UM), int(y / BIN_UM))] += 1
        tiles[(int(x / TILE_UM), int(y / TILE_UM))] += 1
        by_layer[layer] += 1
        by_kind[kind] += 1

    width = int(die_width / PIXEL_UM) + 1
    height = int(die_height / PIXEL_UM) + 1
    peak = max(bins.values()) if bins else 1
    rows = []
    for row in range(height):
        y = (height - 1 - row) * PIXEL_UM
        line = []
        for column in range(width):
            x = column * PIXEL_UM
            count = bins.get((int(x / BIN_UM), int(y / BIN_UM)), 0)
            color = heat(count, peak) if count else (255, 255, 255)
            if not count and any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                color = (90, 100, 130)
            if column in (0, width - 1) or row in (0, height - 1):
                color = (0, 0, 0)
            line.extend(color)
        rows.append(line)
    os.makedirs(os.path.dirname(os.path.abspath(png)), exist_ok=True)
    write_png(png, width, height, rows)

    print(f"drc map: {len(violations)} violations in {report}, busiest {BIN_UM:g} um bin {peak}, picture {png}")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    print("by type: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.most_common()))
    print(f"busiest {TILE_UM:g} um tiles (x, y of the lower left corner in um):")
    for (column, row), count in tiles.most_common(12):
        print(f"  {column * TILE_UM:6.1f} {row * TILE_UM:6.1f}  {count}")
    if not violations:
        print("drc map: the report lists no violation")


if __name__ == "__main__":
    main()
