#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_current_density.py : supply grid current against DC limits
# ----------------------------------------------------------------------------

import argparse
import csv
import glob
import os
import re
import subprocess
import sys

SCALE = 1.25
SHARE = 0.70
BUCKET_UM = 20.0
VIA_REACH_UM = 10.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def fail(message):
    print(f"check_current_density: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Technology limits
# ============================================================================

# Routing layers are limited in mA per um of width and cut layers in mA per
# cut. Each cut layer joins the routing layers on either side of it.
def read_limits(path):
    with open(path) as file:
        text = file.read()
    limits = {}
    order = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append((name, kind.group(1)))
        value = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
        if value:
            limits[name] = float(value.group(1))
    cuts = {}
    for index, (name, kind) in enumerate(order):
        if kind == "CUT" and 0 < index < len(order) - 1:
            cuts[(order[index - 1][0], order[index + 1][0])] = name
    return limits, cuts


# ============================================================================
# Grid shapes
# ============================================================================

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
set out [open {shapes} w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  foreach wire [$net getSWires] {{
    foreach box [$wire getWires] {{
      if {{![$box isVia]}} {{
        puts $out "wire [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL" || $via eq ""}} {{
        set via [$box getTechVia]
      }}
      set counts [dict create]
      foreach cut [$via getBoxes] {{
        set layer [$cut getTechLayer]
        if {{$layer eq "NULL" || $layer eq "" || [$layer getType] ne "CUT"}} continue
        dict incr counts [$layer getName]
      }}
      dict for {{layer count}} $counts {{
        puts $out "via [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count"
      }}
    }}
  }}
}}

# Cell and macro supply pins carry the solver's last segments to each
# instance, so their shapes count as wires of the net.
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net eq "NULL" || $net eq "" || [$net getSigType] ni {{POWER GROUND}}}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {{
      foreach box [$mpin getGeometry] {{
        set layer [$box getTechLayer]
        if {{$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"}} continue
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {{$orient in {{MY R180}}}} {{
          lassign [list [expr {{$width - $x2}}] [expr {{$width - $x1}}]] x1 x2
        }} elseif {{$orient ni {{R0 MX}}}} {{
          error "supply pin of [$inst getName] in orientation $orient"
        }}
        if {{$orient in {{MX R180}}}} {{
          lassign [list [expr {{$height - $y2}}] [expr {{$height - $y1}}]] y1 y2
        }}
        puts $out "wire [$net getName] [$layer getName] [expr {{$x1 + $origin_x}}] [expr {{$y1 + $origin_y}}] [expr {{$x2 + $origin_x}}] [expr {{$y2 + $origin_y}}]"
      }}
    }}
  }}
}}
close $out
"""


class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, key, box, item):
        x1, y1, x2, y2 = box
        for i in range(int(x1 // BUCKET_UM), int(x2 // BUCKET_UM) + 1):
            for j in range(int(y1 // BUCKET_UM), int(y2 // BUCKET_UM) + 1):
                self.buckets.setdefault((key, i, j), []).append((box, item))

    def at(self, key, x, y):
        found = []
        for box, item in self.buckets.get((key, int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            x1, y1, x2, y2 = box
            if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                found.append((box, item))
        return found

    def nearest(self, key, x, y, radius):
        best = None
        reach = int(radius // BUCKET_UM) + 1
        for i in range(int(x // BUCKET_UM) - reach, int(x // BUCKET_UM) + reach + 1):
            for j in range(int(y // BUCKET_UM) - reach, int(y // BUCKET_UM) + reach + 1):
                for box, item in self.buckets.get((key, i, j), []):
                    x1, y1, x2, y2 = box
                    distance = max(x1 - x, x - x2, 0.0) + max(y1 - y, y - y2, 0.0)
                    if distance <= radius and (best is None or distance < best[0]):
                        best = (distance, box, item)
        return [best[1:]] if best else []


def read_shapes(path):
    wires = Index()
    vias = Index()
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "units":
                units = float(words[1])
                continue
            net, layer = words[1], words[2]
            box = tuple(float(value) / units for value in words[3:7])
            if words[0] == "wire":
                wires.add((net, layer), box, None)
            else:
                vias.add((net, layer), box, int(words[7]))
    return wires, vias


# ============================================================================
# Segments
# ============================================================================

def check_net(net, path, wires, vias, limits, cuts, worst, faults):
    via_current = {}
    segments = 0
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path} does not start with the current file header")
        for row in reader:
            if not row:
                continue
            segments += 1
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            amperes = abs(float(current)) * SCALE

            # A wire segment lies inside a strap or rail, whose narrowest
            # side across the segment gives the width
            if layer0 == layer1:
                if layer0 not in limits:
                    faults.append(f"{layer0} has no DCCURRENTDENSITY")
                    continue
                widths = []
                for (bx1, by1, bx2, by2), _ in wires.at((net, layer0), x0, y0):
                    if bx1 - 1e-3 <= x1 <= bx2 + 1e-3 and by1 - 1e-3 <= y1 <= by2 + 1e-3:
                        widths.append(by2 - by1 if abs(y1 - y0) < abs(x1 - x0) else bx2 - bx1)
                # A segment from one shape into an overlapping one (an L-shaped
                # pin, a pin on a rail) takes the narrowest of the shapes at
                # its two ends
                if not widths:
                    ends = wires.at((net, layer0), x0, y0) + wires.at((net, layer0), x1, y1)
                    if wires.at((net, layer0), x0, y0) and wires.at((net, layer0), x1, y1):
                        for (bx1, by1, bx2, by2), _ in ends:
                            widths.append(min(bx2 - bx1, by2 - by1))
                # Inside a via stack the segment runs on the via's own metal
                if not widths:
                    for cut in {cut for pair, cut in cuts.items() if layer0 in pair}:
                        for (bx1, by1, bx2, by2), _ in vias.at((net, cut), x0, y0):
                            if bx1 - 1e-3 <= x1 <= bx2 + 1e-3 and by1 - 1e-3 <= y1 <= by2 + 1e-3:
                                widths.append(by2 - by1 if abs(y1 - y0) < abs(x1 - x0) else bx2 - bx1)
                if not widths:
                    faults.append(f"{net} {layer0} segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) lies on no wire")
                    continue
                width = min(widths)
                share = amperes * 1e3 / (limits[layer0] * width)
                where = f"{net} {layer0} {width:g} um wide at ({x0:g}, {y0:g})"
                worst.append((share, where, amperes))
                continue

            # The solver splits a via array into several resistors, so their
            # currents are summed over the array and shared by its cuts.
            cut = cuts.get((layer0, layer1)) or cuts.get((layer1, layer0))
            if cut is None:
                faults.append(f"no cut layer joins {layer0} and {layer1}")
                continue
            if cut not in limits:
                faults.append(f"{cut} has no DCCURRENTDENSITY")
                continue
            upper = (layer1, x1, y1) if cuts.get((layer0, layer1)) else (layer0, x0, y0)
            lower = (layer0, x0, y0) if upper[0] == layer1 else (layer1, x1, y1)
            arrays = vias.at((net, cut), upper[1], upper[2]) or vias.at((net, cut), lower[1], lower[2])
            # The solver joins a via to grid nodes beside it on each layer,
            # so a via between the two nodes is taken when neither lies on it
            if not arrays:
                arrays = vias.nearest((net, cut), (x0 + x1) / 2, (y0 + y1) / 2, VIA_REACH_UM)
            if not arrays:
                faults.append(f"{net} {cut} at ({upper[1]:g}, {upper[2]:g}) lies on no via")
                continue
            box, count = min(arrays, key=lambda entry: entry[1])
            key = (cut, box)
            total, _ = via_current.get(key, (0.0, count))
            via_current[key] = (total + amperes, count)

    for (cut, box), (amperes, count) in via_current.items():
        share = amperes * 1e3 / count / limits[cut]
        where = f"{net} {cut} array of {count} cuts at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})"
        worst.append((share, where, amperes))
    return segments


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="?", default="build/signoff/nvmc/ir",
                        help="folder of NET.current.csv files, or one such file")
    parser.add_argument("--odb", default="build/nvmc/6_final.odb")
    parser.add_argument("--lef", default=f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--work", default="build/nvmc/checks/current_density")
    parser.add_argument("--report", help="file for the worst segment of each layer and net")
    arguments = parser.parse_args()

    if os.path.isdir(arguments.currents):
        files = sorted(glob.glob(os.path.join(arguments.currents, "*.current.csv")))
    else:
        files = [arguments.currents]
    if not files:
        fail(f"no current files in {arguments.currents}")
    for path in files + [arguments.odb, arguments.lef]:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    limits, cuts = read_limits(arguments.lef)
    if not limits:
        fail(f"no DCCURRENTDENSITY in {arguments.lef}")

    os.makedirs(arguments.work, exist_ok=True)
    shapes = os.path.join(arguments.work, "grid_shapes.txt")
    script = os.path.join(arguments.work, "grid_shapes.tcl")
    with open(script, "w") as file:
        file.write(DUMP.format(database=os.path.abspath(arguments.odb), shapes=os.path.abspath(shapes)))
    result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(shapes):
        print(result.stdout[-1500:] + result.stderr[-1500:])
        fail(f"openroad could not read the grid of {arguments.odb}")
    wires, vias = read_shapes(shapes)

    worst = []
    faults = []
    segments = 0
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        segments += check_net(net, path, wires, vias, limits, cuts, worst, faults)
    if faults:
        for fault in sorted(set(faults))[:10]:
            print(f"  {fault}")
        fail(f"{len(faults)} of {segments} segments could not be judged")
    if not worst:
        fail("the current files hold no segments")

    worst.sort(reverse=True)
    over = [entry for entry in worst if entry[0] > SHARE]
    for share, where, amperes in worst[:5]:
        print(f"  {100 * share:6.1f} %  {amperes * 1e3:8.3f} mA  {where}")
    if arguments.report:
        layers = {}
        for entry in worst:
            net, layer = entry[1].split()[:2]
            if (net, layer) not in layers:
                layers[(net, layer)] = entry
        with open(arguments.report, "w") as file:
            file.write(f"worst segment of each net and layer, at {SCALE} x the current, "
                       f"as a share of the DC limit\n")
            for (net, layer), (share, where, amperes) in sorted(layers.items()):
                file.write(f"{100 * share:6.1f} %  {amperes * 1e3:8.3f} mA  {where}\n")
    share, where, _ = worst[0]
    figures = (f"worst {100 * share:.1f} % of the DC limit at {SCALE} x the current ({where}), "
               f"{segments} segments of {len(files)} nets")
    if over:
        fail(f"{len(over)} wires or via arrays above {100 * SHARE:.0f} %, {figures}")
    print(f"check_current_density: PASS {figures}")


if __name__ == "__main__":
    main()
