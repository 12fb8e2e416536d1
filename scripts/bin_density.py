"""Cell density and hold buffers in square bins of a placed database, densest bins first.

Run inside OpenROAD: openroad -no_init -exit -python scripts/bin_density.py -- DATABASE [BIN_UM [X0 X1 Y0 Y1]]
With a window (um), it also counts what the hold buffers placed in it drive.
"""

import collections
import statistics
import sys

import odb


def add_macro_area(macro_area, box, micron, bin_um):
    """Adds a macro's area to each bin it covers (bins keyed by column and row)."""
    for column in range(int(box.xMin() / micron // bin_um), int(box.xMax() / micron // bin_um) + 1):
        for row in range(int(box.yMin() / micron // bin_um), int(box.yMax() / micron // bin_um) + 1):
            width = min(box.xMax() / micron, (column + 1) * bin_um) - max(box.xMin() / micron, column * bin_um)
            height = min(box.yMax() / micron, (row + 1) * bin_um) - max(box.yMin() / micron, row * bin_um)
            if width > 0 and height > 0:
                macro_area[(column, row)] += width * height


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    bin_um = float(arguments[1]) if len(arguments) > 1 else 10.0
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    cell_area = collections.defaultdict(float)
    macro_area = collections.defaultdict(float)
    hold_buffers = collections.Counter()
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            add_macro_area(macro_area, box, micron, bin_um)
            continue
        centre_x = (box.xMin() + box.xMax()) / 2 / micron
        centre_y = (box.yMin() + box.yMax()) / 2 / micron
        key = (int(centre_x // bin_um), int(centre_y // bin_um))
        cell_area[key] += box.getDX() * box.getDY() / micron / micron
        if inst.getName().startswith("hold"):
            hold_buffers[key] += 1

    # Bins that macros leave less than a fifth of are left out.
    rows = []
    for key, area in cell_area.items():
        free = bin_um * bin_um - macro_area.get(key, 0.0)
        if free >= bin_um * bin_um / 5:
            rows.append((area / free, key, hold_buffers[key]))
    if not rows:
        sys.exit("bin_density: no standard cells in the database")
    rows.sort(reverse=True)

    print(f"{len(rows)} bins of {bin_um:g} um, median density {statistics.median(r[0] for r in rows):.2f}, "
          f"{sum(hold_buffers.values())} hold buffers, {statistics.mean(r[2] for r in rows):.1f} a bin on average")
    for density, (column, row), holds in rows[:12]:
        print(f"density {density:.2f}  x {column * bin_um:g}-{(column + 1) * bin_um:g} um  "
              f"y {row * bin_um:g}-{(row + 1) * bin_um:g} um  hold buffers {holds}")
    print(f"bins over 0.80: {sum(1 for r in rows if r[0] > 0.80)}, over 0.70: {sum(1 for r in rows if r[0] > 0.70)}")

    if len(arguments) == 6:
        hold_loads(block, micron, *[float(value) for value in arguments[2:]])


def hold_loads(block, micron, x0, x1, y0, y1):
    count = 0
    loads = collections.Counter()
    units = collections.Counter()
    for inst in block.getInsts():
        x, y = (value / micron for value in inst.getLocation())
        if not inst.getName().startswith("hold") or not (x0 <= x < x1 and y0 <= y < y1):
            continue
        count += 1
        for load in inst.getFirstOutput().getNet().getITerms():
            if not load.isInputSignal():
                continue
            sink = load.getInst()
            if sink.getName().startswith("hold"):
                loads["another hold buffer"] += 1
                continue
            loads[f"{sink.getMaster().getName().split('_')[0]}/{load.getMTerm().getName()}"] += 1
            units[sink.getName().split(".")[0]] += 1
    print(f"{count} hold buffers in x {x0:g}-{x1:g} um, y {y0:g}-{y1:g} um")
    print("they drive: " + ", ".join(f"{name} {number}" for name, number in loads.most_common(6)))
    print("in units: " + ", ".join(f"{name} {number}" for name, number in units.most_common(4)))


if __name__ == "__main__":
    main()
