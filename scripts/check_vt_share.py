"""Holds a database's standard cells to the SLVT share limit.

Run inside OpenROAD: openroad -no_init -no_splash -exit -python scripts/check_vt_share.py -- --odb ...
"""

import argparse
import os
import re
import sys
from collections import Counter

import odb

MAX_SLVT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_NAMES = {
    "BLOCK": "macros",
    "CORE_WELLTAP": "tap cells",
    "CORE_SPACER": "fillers and decaps",
    "CORE_ANTENNACELL": "antenna cells",
}


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_vt_share: no database at {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"check_vt_share: can't read {path}")
    return database, database.getChip().getBlock()


def flavour(master):
    found = SUFFIX.search(master.getName())
    return found.group(1) if found else None


def swap_to_slvt(database, block, target_pct):
    """Swaps RVT and LVT cells to their SLVT twins, in instance order, until target_pct of the cells are SLVT."""
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() in COUNTED_TYPES]
    slvt = sum(1 for inst in cells if flavour(inst.getMaster()) == "SL")
    needed = int(len(cells) * target_pct / 100) + 1 - slvt
    swapped = 0
    for inst in cells:
        if swapped >= needed:
            break
        master = inst.getMaster()
        if flavour(master) not in ("R", "L"):
            continue
        twin = database.findMaster(SUFFIX.sub("_ASAP7_75t_SL", master.getName()))
        if twin is not None and twin.getWidth() == master.getWidth() and inst.swapMaster(twin):
            swapped += 1
    return swapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--swap-to-slvt", type=float, metavar="PCT",
                        help="swap cells to SLVT until PCT percent are SLVT and write the result to --write, "
                             "to make a database that the check must fail")
    parser.add_argument("--write", metavar="ODB")
    arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

    database, block = read_block(arguments.odb)

    if arguments.swap_to_slvt is not None:
        if not arguments.write or os.path.abspath(arguments.write) == os.path.abspath(arguments.odb):
            sys.exit("check_vt_share: --swap-to-slvt needs --write with a new database path")
        swapped = swap_to_slvt(database, block, arguments.swap_to_slvt)
        odb.write_db(database, arguments.write)
        if not os.path.isfile(arguments.write):
            sys.exit(f"check_vt_share: can't write {arguments.write}")
        print(f"swapped {swapped} cells to SLVT, written to {arguments.write}")
        return

    # count by flavour
    counted = Counter()
    unknown = Counter()
    excluded = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in COUNTED_TYPES:
            excluded[master.getType()] += 1
        elif flavour(master) is None:
            unknown[master.getName()] += 1
        else:
            counted[flavour(master)] += 1

    print(f"database: {arguments.odb}")
    print("excluded: " + (", ".join(f"{count} {PHYSICAL_NAMES.get(kind, 'other')} ({kind})"
                                    for kind, count in sorted(excluded.items())) or "none"))
    cells = sum(counted.values())
    if cells == 0:
        sys.exit("check_vt_share: no standard cells counted")
    print("counted: " + ", ".join(f"{counted[suffix]} {name}" for suffix, name in FLAVOURS.items()))

    # Cells of no known flavour could hide SLVT cells, so the check fails on them.
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        print(f"MISS vt:slvt_share standard cells of no known flavour: {names}")
        sys.exit(1)

    slvt = counted["SL"]
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= arguments.max_slvt_pct else "MISS"
    print(f"{verdict} vt:slvt_share {slvt} of {cells} ({share:.1f}%), limit {arguments.max_slvt_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
