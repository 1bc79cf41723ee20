# =============================================================================
# check_eco_cells.py : cells an ECO adds, resizes or moves
# =============================================================================

import argparse
import os
import sys

import odb

LIMIT = 300
SHOWN = 20

# Fillers and decaps are removed and placed again around any ECO, so they
# are not counted. Taps and macros are.
SKIPPED_TYPES = {"CORE_SPACER"}


def verdict(passed, figure):
    print(f"CHECK eco_cells {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def read(path):
    if not os.path.isfile(path):
        verdict(False, f"cannot run: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        verdict(False, f"cannot run: no block in {path}")
    cells = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() in SKIPPED_TYPES:
            continue
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    if not cells:
        verdict(False, f"cannot run: no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="database the ECO started from")
    parser.add_argument("eco", help="database after the ECO")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cells added, resized or moved")
    parser.add_argument("--list", help="file for the names of every cell counted or removed")
    args = parser.parse_args()

    base = read(args.base)
    eco = read(args.eco)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    for name in sorted(set(base) & set(eco)):
        if base[name][0] != eco[name][0]:
            resized.append(name)
        elif base[name][1:] != eco[name][1:]:
            moved.append(name)

    width = max(len(args.base), len(args.eco))
    print(f"base       {args.base:<{width}}  {len(base)} cells")
    print(f"eco        {args.eco:<{width}}  {len(eco)} cells")
    print(f"added      {len(added):>6}")
    print(f"resized    {len(resized):>6}")
    print(f"moved      {len(moved):>6}")
    print(f"removed    {len(removed):>6}  (not counted)")
    # The first few of each kind, and all of them in the list file
    for label, names in (("resized", resized), ("moved", moved)):
        for name in names[:SHOWN]:
            print(f"{label:<10} {name}  {base[name][0]} -> {eco[name][0]}")
        if len(names) > SHOWN:
            print(f"{label:<10} ... {len(names) - SHOWN} more")

    if args.list:
        with open(args.list, "w") as handle:
            for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
                for name in names:
                    handle.write(f"{label} {name}\n")

    count = len(added) + len(resized) + len(moved)
    verdict(count <= args.limit, f"{count} cells added, resized or moved, limit {args.limit}")


if __name__ == "__main__":
    main()
