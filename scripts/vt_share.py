import argparse
import os
import re
import sys

SLVT_SHARE_MAX = 25.0
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cells_from_netlist(path):
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(")
    with open(path) as handle:
        return [match.group(1) for match in map(cell.match, handle) if match]


def cells_from_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"FAIL {path} holds no design")
    return [inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()
            if not inst.getMaster().isBlock()]


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells")
    parser.add_argument("design", help="a mapped netlist (.v) or a database (.odb, run under openroad -python)")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        print(f"FAIL {args.design} does not exist")
        return 1
    cells = cells_from_netlist(args.design) if args.design.endswith(".v") else cells_from_database(args.design)
    counts = {}
    for name in cells:
        if PHYSICAL_ONLY.match(name):
            continue
        match = FLAVOUR.match(name)
        if not match:
            print(f"FAIL {name} has no threshold-voltage flavour")
            return 1
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.design}")
        return 1

    share = 100.0 * counts.get("SL", 0) / total
    print("cells " + ", ".join(f"{flavour}VT {count}" for flavour, count in sorted(counts.items())) + f", total {total}")
    print(f"slvt_share_pct {share:.2f} (at most {SLVT_SHARE_MAX:.0f})")
    if share > SLVT_SHARE_MAX:
        print("FAIL SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
