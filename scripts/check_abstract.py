#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py : block abstract against netlist, die and plan
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Planned pin edges and pin layers of the floorplan
EDGES = [
    ("bank0_*", "south"), ("bank1_*", "south"),
    ("bank2_*", "north"), ("bank3_*", "north"),
    ("s_axi_*", "west"),
    ("s_axil_*", "east"), ("irq", "east"), ("tap_*", "east"), ("scan_*", "east"),
    ("clk", "east"), ("rst_n", "east"), ("lite_clk", "east"), ("lite_rst_n", "east"),
    ("tck", "east"), ("trst_n", "east"),
]
EDGE_LAYERS    = {"south": "Metal2", "north": "Metal2", "west": "Metal3", "east": "Metal3"}
BLOCK_LAYERS   = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_WIDTH  = 0.20
KEEPOUT_HEIGHT = 0.25
SUPPLY_LAYER   = "TopMetal2"
TAPS_PER_RAIL  = 5
GRID           = 0.0005

# What the chip's antenna check needs behind each pin
ANTENNA_AREAS = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}


def fail(message):
    print(f"check_abstract: FAIL {message}")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    return path


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    state = "top"
    pin = None
    layer = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]

            if state == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if keyword == "MACRO" and macro["name"] is None:
                    macro["name"] = words[1]
                    state = "macro"
                    continue
                if line == "END LIBRARY":
                    state = "done"
                    continue

            elif state == "macro":
                if keyword in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY"):
                    continue
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                    continue
                if keyword == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "ports": []}
                    macro["pins"][words[1]] = pin
                    state = "pin"
                    continue
                if line == "OBS":
                    state = "obs"
                    continue
                if words == ["END", macro["name"]]:
                    state = "top"
                    continue

            elif state == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                    continue
                if keyword == "USE":
                    pin["use"] = words[1]
                    continue
                if keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and len(words) >= 2:
                    pin[keyword] = float(words[1])
                    continue
                if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                    continue
                if line == "PORT":
                    pin["ports"].append([])
                    layer = None
                    state = "port"
                    continue
                if keyword == "END" and len(words) == 2 and macro["pins"].get(words[1]) is pin:
                    state = "macro"
                    continue

            elif state in ("port", "obs"):
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                    continue
                if keyword == "RECT" and len(words) == 5 and layer is not None:
                    rect = tuple(float(value) for value in words[1:])
                    if state == "port":
                        pin["ports"][-1].append((layer, rect))
                    else:
                        macro["obs"].setdefault(layer, []).append(rect)
                    continue
                if line == "END":
                    state = "pin" if state == "port" else "macro"
                    continue

            fail(f"{path} line {number} not understood: {raw.strip()}")
    if state != "done" or macro["size"] is None:
        fail(f"{path} ends before END LIBRARY or has no SIZE")
    return macro


# ============================================================================
# Netlist, die, layers and taps
# ============================================================================

def read_ports(path, top):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")
    with open(path) as file:
        for line in file:
            if line.startswith(f"module {top} ") or line.startswith(f"module {top}("):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction.upper()
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        fail(f"{path} declares no ports of module {top}")
    return ports


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x1, y1, x2, y2 = (int(value) / units for value in found.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no UNITS and DIEAREA ahead of its components")


def read_layers(path):
    with open(path) as file:
        text = file.read()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append(name)
    if not layers:
        fail(f"{path} defines no routing or cut layers")
    return layers


def read_taps(path):
    with open(path, "rb") as file:
        try:
            config = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{path} has no [power.sources]")
    return sources


# ============================================================================
# Checks
# ============================================================================

def inside(point, rect):
    x, y = point
    x1, y1, x2, y2 = rect
    return x1 - GRID <= x <= x2 + GRID and y1 - GRID <= y <= y2 + GRID


def covers(outer, inner):
    return inside(inner[:2], outer) and inside(inner[2:], outer)


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def planned_edge(name):
    base = name.split("[")[0]
    for pattern, edge in EDGES:
        if fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


def on_edge(rect, edge, width, height):
    x1, y1, x2, y2 = rect
    return {"south": abs(y1) <= GRID, "north": abs(y2 - height) <= GRID,
            "west": abs(x1) <= GRID, "east": abs(x2 - width) <= GRID}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?", default="build/nvmc/views/nvmc.lef")
    parser.add_argument("--netlist", default="build/nvmc/views/nvmc.v")
    parser.add_argument("--def", dest="def_file", default="build/nvmc/6_final.def")
    parser.add_argument("--tech-lef", default=f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--config", default="signoff/nvmc.toml")
    parser.add_argument("--top", default="nvmc")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.netlist, arguments.def_file, arguments.tech_lef, arguments.config):
        readable(path)
    macro = read_lef(arguments.lef)
    ports = read_ports(arguments.netlist, arguments.top)
    die_width, die_height = read_die(arguments.def_file)
    layers = read_layers(arguments.tech_lef)
    taps = read_taps(arguments.config)
    faults = []

    # Outline
    if macro["name"] != arguments.top:
        faults.append(f"macro {macro['name']} is not {arguments.top}")
    width, height = macro["size"]
    if abs(width - die_width) > GRID or abs(height - die_height) > GRID:
        faults.append(f"size {width} x {height} um differs from the die {die_width} x {die_height} um")
    keepout = ((1 - KEEPOUT_WIDTH) * width, (1 - KEEPOUT_HEIGHT) * height, width, height)

    # Signal pins
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(macro["pins"]) - set(ports) - supplies):
        faults.append(f"pin {name} is no port of the netlist")
    for name, direction in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"port {name} has no pin")
            continue
        edge = planned_edge(name)
        if edge is None:
            faults.append(f"port {name} has no planned edge")
            continue
        if pin["direction"] != direction:
            faults.append(f"pin {name} is {pin['direction']}, the netlist has {direction}")
        antenna = ANTENNA_AREAS.get(direction)
        if antenna and pin.get(antenna, 0.0) <= 0.0:
            faults.append(f"pin {name} has no {antenna}")
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        for layer, rect in shapes:
            if not on_edge(rect, edge, width, height):
                faults.append(f"pin {name} at ({rect[0]:g}, {rect[1]:g}) is not on the {edge} edge")
            elif layer != EDGE_LAYERS[edge]:
                faults.append(f"pin {name} is on {layer}, the {edge} edge takes {EDGE_LAYERS[edge]}")
            elif rect[2] > keepout[0] + GRID and rect[3] > keepout[1] + GRID:
                faults.append(f"pin {name} at ({rect[0]:g}, {rect[1]:g}) lies in the keep-out")

    # Obstructions
    whole = (0.0, 0.0, width, height)
    for layer in BLOCK_LAYERS:
        if not any(covers(rect, whole) for rect in macro["obs"].get(layer, [])):
            faults.append(f"{layer} has no obstruction over the whole block")
    for layer in layers:
        if not any(covers(rect, keepout) for rect in macro["obs"].get(layer, [])):
            faults.append(f"{layer} has no obstruction over the keep-out")

    # Supply taps
    for net, points in sorted(taps.items()):
        pin = macro["pins"].get(net)
        if pin is None:
            faults.append(f"supply {net} has no pin")
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        on_layer = [rect for layer, rect in shapes if layer == SUPPLY_LAYER]
        if len(shapes) != TAPS_PER_RAIL or len(on_layer) != TAPS_PER_RAIL:
            faults.append(f"supply {net} has {len(on_layer)} {SUPPLY_LAYER} pins of {len(shapes)}, "
                          f"{TAPS_PER_RAIL} required")
        for layer, x, y in points:
            if layer != SUPPLY_LAYER or not any(inside((x, y), rect) for rect in on_layer):
                faults.append(f"supply {net} has no pin at its tap ({x:g}, {y:g}) on {layer}")
        for rect in on_layer:
            if any(overlaps(rect, other) for other in macro["obs"].get(SUPPLY_LAYER, [])):
                faults.append(f"supply {net} pin at ({rect[0]:g}, {rect[1]:g}) is covered by an obstruction")

    figures = (f"{len(ports)} ports, {width:g} x {height:g} um, keep-out on {len(layers)} layers, "
               f"{sum(len(points) for points in taps.values())} supply taps")
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        fail(f"{len(faults)} faults, {figures}")
    print(f"check_abstract: PASS {figures}")


if __name__ == "__main__":
    main()
