# ----------------------------------------------------------------------------
# marker_causes.py : router markers of one pass against what lies under them
# ----------------------------------------------------------------------------
#
# DB=build/nvmc/6_1_grt.odb DRC=build/nvmc/reports/6_2_route_drc.rpt-1.rpt \
#   [BIN=20] openroad -python -no_splash -exit runs/marker_causes.py
#
# Reads the global-route database (cells, power grid and route guides) and one
# report of the detailed router's markers, and bins both over the core. For
# each bin it counts the markers, the signal pins of standard cells, the
# standard-cell area without fill and decap, and the global route's use of the Metal2 and Metal3
# tracks (guide length times pitch over the bin's area). It prints:
#   - the share of the markers within 3 um of a TopMetal1 strap of the core
#     grid (whose via stacks reach down to the Metal1 rails) against the
#     share of the core that such stripes cover;
#   - the correlation over the bins of the marker count with each quantity;
#   - the markers per bin by decile of each quantity.
# It stops with an error on an unparsed report line, an empty report, a
# database without guides or a core without straps.

import collections
import math
import os
import re
import sys

import odb

db_path = os.environ["DB"]
drc_path = os.environ["DRC"]
bin_um = float(os.environ.get("BIN", "20"))

# ============================================================================
# Markers
# ============================================================================

pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = []
kind = None
with open(drc_path) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        if "bbox" not in line:
            continue
        match = pattern.search(line)
        if match is None or kind is None:
            sys.exit(f"marker_causes: unparsed line: {line.strip()}")
        x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
if not markers:
    sys.exit(f"marker_causes: no marker in {drc_path}")

# ============================================================================
# Database
# ============================================================================

db = odb.dbDatabase.create()
if odb.read_db(db, db_path) is None:
    sys.exit(f"marker_causes: cannot read {db_path}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
columns = int(math.ceil((core.xMax() / dbu - x0) / bin_um))
rows = int(math.ceil((core.yMax() / dbu - y0) / bin_um))


def bin_of(x, y):
    column, row = int((x - x0) // bin_um), int((y - y0) // bin_um)
    if 0 <= column < columns and 0 <= row < rows:
        return column, row
    return None


pins = collections.Counter()
cell_area = collections.Counter()
macro_bins = set()
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        for column in range(columns):
            for row in range(rows):
                bx, by = x0 + column * bin_um, y0 + row * bin_um
                if box.xMin() / dbu < bx + bin_um and box.xMax() / dbu > bx and \
                   box.yMin() / dbu < by + bin_um and box.yMax() / dbu > by:
                    macro_bins.add((column, row))
        continue
    where = bin_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    if where is None:
        continue
    if re.match(r"sg13g2_(fill|decap)", master.getName()):
        continue
    cell_area[where] += master.getWidth() * master.getHeight() / dbu / dbu
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            pins[where] += 1

# Straps of the core grid on TopMetal1 (the x of each stripe's middle)
straps = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "TopMetal1" and box.getDY() > box.getDX():
                straps.add(round((box.xMin() + box.xMax()) / 2 / dbu, 3))
if not straps:
    sys.exit("marker_causes: no TopMetal1 strap in the database")
straps = sorted(straps)

# Track use of the global route on Metal2 and Metal3
tech = db.getTech()
usage = {name: collections.Counter() for name in ("Metal2", "Metal3")}
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        guides += 1
        layer = guide.getLayer()
        if layer.getName() not in usage:
            continue
        box = guide.getBox()
        pitch = layer.getPitch() / dbu
        horizontal = layer.getDirection() == "HORIZONTAL"
        length = (box.dx() if horizontal else box.dy()) / dbu
        where = bin_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if where is not None:
            usage[layer.getName()][where] += length * pitch / (bin_um * bin_um)
if guides == 0:
    sys.exit(f"marker_causes: {db_path} holds no route guides")

# ============================================================================
# Markers near the straps
# ============================================================================


def near_strap(x, reach=3.0 + 2.5):
    index = min(range(len(straps)), key=lambda i: abs(straps[i] - x))
    return abs(straps[index] - x) <= reach


inside = [m for m in markers if bin_of(m[2], m[3]) is not None]
near = sum(1 for m in inside if near_strap(m[2]))
pitch = (straps[-1] - straps[0]) / max(1, len(straps) - 1)
print(f"{len(markers)} markers, {len(inside)} inside the core; {len(straps)} TopMetal1 straps, pitch {pitch:.1f} um")
print(f"markers within 3 um of a strap: {near} ({100.0 * near / len(inside):.1f} %), "
      f"against {100.0 * 11.0 / pitch:.1f} % of the core's width")
by_layer = collections.Counter((m[1], m[0]) for m in inside if near_strap(m[2]))
for (layer_name, kind), count in by_layer.most_common(6):
    print(f"  near a strap: {layer_name:8s} {kind:24s} {count:7d}")

# ============================================================================
# Correlation over bins
# ============================================================================

counts = collections.Counter(bin_of(m[2], m[3]) for m in inside)
cells = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in macro_bins]
quantities = {
    "signal pins": pins,
    "cell area share": {k: v / (bin_um * bin_um) for k, v in cell_area.items()},
    "Metal2 track use": usage["Metal2"],
    "Metal3 track use": usage["Metal3"],
}


def correlation(xs, ys):
    mx, my = sum(xs) / len(xs), sum(ys) / len(ys)
    sx = math.sqrt(sum((x - mx) ** 2 for x in xs))
    sy = math.sqrt(sum((y - my) ** 2 for y in ys))
    if sx == 0 or sy == 0:
        return float("nan")
    return sum((x - mx) * (y - my) for x, y in zip(xs, ys)) / sx / sy


marks = [counts.get(k, 0) for k in cells]
print(f"{len(cells)} bins of {bin_um:.0f} um outside the macros; markers per bin mean {sum(marks) / len(marks):.1f}")
for name, values in quantities.items():
    xs = [values.get(k, 0) for k in cells]
    print(f"correlation of markers with {name:18s} {correlation(xs, marks):+.3f}")
    order = sorted(range(len(cells)), key=lambda i: xs[i])
    line = []
    for decile in range(10):
        part = order[decile * len(order) // 10:(decile + 1) * len(order) // 10]
        low, high = xs[part[0]], xs[part[-1]]
        line.append(f"{low:.2f}-{high:.2f}:{sum(marks[i] for i in part) / len(part):.1f}")
    print("  markers per bin by decile: " + "  ".join(line))
