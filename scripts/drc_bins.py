"""Detailed-router markers against cell density, in square bins of a routed database.

Run inside OpenROAD: openroad -no_init -exit -python scripts/drc_bins.py -- DATABASE DRC_REPORT [BIN_UM]
DRC_REPORT is the router's -output_drc file (reports/.../5_route_drc.rpt). An analysis aid, not a check: it prints
the markers by type and layer, the bins with the most markers beside their cell density, and the markers per bin
for each fifth of the bins ordered by density. It stops with an error on a report line it cannot read.
"""

import collections
import pathlib
import re
import statistics
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from bin_density import add_macro_area  # noqa: E402

BBOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("bbox"):
                found = BBOX.match(text)
                if not found or kind is None:
                    sys.exit(f"drc_bins: line {number} not understood: {text}")
                x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
                markers.append((kind, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
            elif text and not text.startswith("srcs") and not text.startswith("comment"):
                sys.exit(f"drc_bins: line {number} not understood: {text}")
    return markers


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    if len(arguments) < 2:
        sys.exit("usage: drc_bins.py DATABASE DRC_REPORT [BIN_UM]")
    bin_um = float(arguments[2]) if len(arguments) > 2 else 10.0
    markers = read_markers(arguments[1])
    if not markers:
        sys.exit("drc_bins: no markers in the report")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    cell_area = collections.defaultdict(float)
    macro_area = collections.defaultdict(float)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        box = inst.getBBox()
        if master.isBlock():
            add_macro_area(macro_area, box, micron, bin_um)
            continue
        key = (int((box.xMin() + box.xMax()) / 2 / micron // bin_um), int((box.yMin() + box.yMax()) / 2 / micron // bin_um))
        cell_area[key] += box.getDX() * box.getDY() / micron / micron

    counts = collections.Counter((int(x // bin_um), int(y // bin_um)) for _, _, x, y in markers)
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    print(f"{len(markers)} markers")
    for (kind, layer), count in by_kind.most_common(12):
        print(f"  {count:7d}  {kind} on {layer}")

    rows = []
    for key in set(cell_area) | set(counts):
        free = bin_um * bin_um - macro_area.get(key, 0.0)
        if free >= bin_um * bin_um / 5:
            rows.append((cell_area.get(key, 0.0) / free, counts.get(key, 0), key))
    rows.sort()
    print(f"{len(rows)} bins of {bin_um:g} um with a fifth or more free of macros; "
          f"median density {statistics.median(r[0] for r in rows):.2f}")
    fifth = max(1, len(rows) // 5)
    for index in range(5):
        part = rows[index * fifth:(index + 1) * fifth] if index < 4 else rows[4 * fifth:]
        print(f"  density {part[0][0]:.2f} to {part[-1][0]:.2f}: {statistics.mean(r[1] for r in part):6.1f} markers a bin")
    print("bins with the most markers:")
    for density, count, (column, row) in sorted(rows, key=lambda r: -r[1])[:10]:
        print(f"  {count:5d} markers  density {density:.2f}  x {column * bin_um:g}-{(column + 1) * bin_um:g} um  "
              f"y {row * bin_um:g}-{(row + 1) * bin_um:g} um")


main()
