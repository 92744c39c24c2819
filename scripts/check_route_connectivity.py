#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route_connectivity.py : every routed signal net joins all its pins
# ----------------------------------------------------------------------------
# Reads a routed DEF and the LEFs that the flow reads (technology, standard
# cells, SRAMs), builds each net's metal from its wires, vias and patches,
# and joins the shapes that touch on one layer and the two metals of each
# via. A net passes when all its pins (cell pins and ports) lie in one piece.
# Any line of the DEF's routing that the script cannot read, an unknown via,
# master, pin or orientation, or a net with pins and no wires fails the
# check: nothing is skipped silently.
#
# Usage: check_route_connectivity.py DEF [--lef FILE ...] [--report FILE]
# Without --lef, the LEFs come from $FLOW_HOME and $PDK_ROOT as in
# flow/common.tcl. Exit status 0 when every net is whole, 1 otherwise.

import argparse
import os
import re
import sys
from collections import defaultdict

SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]
BUCKET = 10000  # dbu; the spatial index's cell


class CheckError(Exception):
    pass


def default_lefs():
    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set, or LEFs given with --lef")
    lef = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    files = [os.path.join(lef, "sg13g2_tech.lef"), os.path.join(lef, "sg13g2_stdcell.lef")]
    files += [os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", s + ".lef") for s in SRAMS]
    return files


# ============================================================================
# LEF
# ============================================================================

class Lef:
    def __init__(self):
        self.widths = {}      # routing layer -> default width (um)
        self.layer_order = []  # layers in order (routing and cut)
        self.vias = {}        # via -> list of (layer, (x1, y1, x2, y2)) in um
        self.macros = {}      # master -> {"size": (w, h), "origin": (x, y), "pins": {pin: [(layer, rect)]}}

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if not words:
                i += 1
                continue
            key = words[0].upper()
            if key == "LAYER" and len(words) >= 2 and not lines[i].startswith(" "):
                i = self._layer(lines, i, words[1])
            elif key == "VIA" and len(words) >= 2 and not lines[i].startswith(" "):
                i = self._via(lines, i, words[1])
            elif key == "MACRO" and len(words) >= 2 and not lines[i].startswith(" "):
                i = self._macro(lines, i, words[1])
            else:
                i += 1

    def _layer(self, lines, i, name):
        self.layer_order.append(name)
        kind = None
        i += 1
        while i < len(lines):
            words = lines[i].split()
            if words[:2] == ["END", name]:
                return i + 1
            if words and words[0] == "TYPE":
                kind = words[1].rstrip(";")
            match = re.match(r"^\s*WIDTH\s+([0-9.]+)\s*;", lines[i])
            if match and kind == "ROUTING" and name not in self.widths:
                self.widths[name] = float(match.group(1))
            i += 1
        raise CheckError(f"LEF layer {name} has no END")

    def _via(self, lines, i, name):
        shapes = []
        layer = None
        i += 1
        while i < len(lines):
            words = lines[i].replace(";", " ; ").split()
            if words[:2] == ["END", name]:
                self.vias[name] = shapes
                return i + 1
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
            i += 1
        raise CheckError(f"LEF via {name} has no END")

    def _macro(self, lines, i, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        i += 1
        while i < len(lines):
            words = lines[i].replace(";", " ; ").split()
            if words[:2] == ["END", name]:
                if macro["size"] is None:
                    raise CheckError(f"LEF macro {name} has no SIZE")
                self.macros[name] = macro
                return i + 1
            if words and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words and words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words and words[0] == "PIN":
                i = self._pin(lines, i, words[1], macro)
                continue
            elif words and words[0] == "OBS":
                while i < len(lines) and lines[i].split()[:1] != ["END"]:
                    i += 1
            i += 1
        raise CheckError(f"LEF macro {name} has no END")

    def _pin(self, lines, i, name, macro):
        shapes = []
        layer = None
        i += 1
        while i < len(lines):
            words = lines[i].replace(";", " ; ").split()
            if words[:2] == ["END", name]:
                macro["pins"][name] = shapes
                return i + 1
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
            elif words and words[0] == "POLYGON":
                # The libraries read here have no polygon pin.
                raise CheckError(f"LEF pin {name} has a POLYGON, which this check does not read")
            i += 1
        raise CheckError(f"LEF pin {name} has no END")


def transform(rect, orient, size, location, origin):
    """LEF rectangle (um, in the master) to placed rectangle (dbu)."""
    (x1, y1, x2, y2) = rect
    ox, oy = origin
    x1, x2, y1, y2 = x1 + ox, x2 + ox, y1 + oy, y2 + oy
    w, h = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (w - x2, h - y2, w - x1, h - y1)
    elif orient == "FN":
        box = (w - x2, y1, w - x1, y2)
    elif orient == "FS":
        box = (x1, h - y2, x2, h - y1)
    else:
        raise CheckError(f"orientation {orient} is not read by this check")
    lx, ly = location
    return (lx + round(box[0] * 1000), ly + round(box[1] * 1000),
            lx + round(box[2] * 1000), ly + round(box[3] * 1000))


# ============================================================================
# DEF
# ============================================================================

def statements(text, section):
    """The '- ... ;' statements of a DEF section, as token lists."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    body = match.group(1).replace("(", " ( ").replace(")", " ) ")
    result = []
    for chunk in body.split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError(f"DEF {section}: unread text {' '.join(tokens[:8])}")
        result.append(tokens[1:])
    return result


def def_vias(text, lef):
    """Generated vias of the VIAS section, as LEF-style shapes in um."""
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return vias
    for chunk in match.group(1).split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        name = tokens[1]
        fields = {}
        j = 2
        while j < len(tokens):
            if tokens[j] == "+":
                key = tokens[j + 1]
                values = []
                j += 2
                while j < len(tokens) and tokens[j] != "+":
                    values.append(tokens[j])
                    j += 1
                fields[key] = values
            else:
                j += 1
        if "VIARULE" not in fields:
            raise CheckError(f"DEF via {name} is not a via rule's array; this check does not read it")
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        bottom, cut, top = fields["LAYERS"]
        ebx, eby, etx, ety = (int(v) for v in fields["ENCLOSURE"])
        rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
            raise CheckError(f"DEF via {name} has an origin, offset or pattern, which this check does not read")
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = [
            (bottom, (-(width / 2 + ebx) / 1000, -(height / 2 + eby) / 1000, (width / 2 + ebx) / 1000, (height / 2 + eby) / 1000)),
            (cut, (-width / 2000, -height / 2000, width / 2000, height / 2000)),
            (top, (-(width / 2 + etx) / 1000, -(height / 2 + ety) / 1000, (width / 2 + etx) / 1000, (height / 2 + ety) / 1000)),
        ]
        vias[name] = shapes
    return vias


def ndr_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not match:
        return rules
    for chunk in match.group(1).split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        widths = {}
        for j, token in enumerate(tokens):
            if token == "LAYER" and j + 3 < len(tokens) and tokens[j + 2] == "WIDTH":
                widths[tokens[j + 1]] = int(tokens[j + 3])
        rules[tokens[1]] = widths
    return rules


class Piece:
    """Union-find over the shapes of one net."""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def check_net(name, tokens, ctx):
    """Returns (pins, pieces) for a net: its pin count and the number of
    pieces its pins fall in."""
    lef, vias, ndrs, comps, ports = ctx
    pins = []
    j = 0
    while j < len(tokens) and tokens[j] == "(":
        end = tokens.index(")", j)
        pins.append((tokens[j + 1], tokens[j + 2]))
        j = end + 1
    rule = None
    wiring = []
    while j < len(tokens):
        if tokens[j] == "+" and j + 1 < len(tokens):
            key = tokens[j + 1]
            if key == "NONDEFAULTRULE":
                rule = tokens[j + 2]
                j += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                start = j + 2
                j = start
                while j < len(tokens) and tokens[j] != "+":
                    j += 1
                wiring.append(tokens[start:j])
            else:
                j += 2
                while j < len(tokens) and tokens[j] != "+":
                    j += 1
        else:
            raise CheckError(f"net {name}: unread token {tokens[j]}")
    if len(pins) < 2:
        return len(pins), 1 if pins else 0
    if not wiring:
        return len(pins), len(pins)
    widths = dict(lef.widths)
    rule_widths = {}
    if rule is not None:
        if rule not in ndrs:
            raise CheckError(f"net {name}: unknown non-default rule {rule}")
        rule_widths = ndrs[rule]

    shapes = []  # (layer, rect)
    links = []   # pairs of shape indices joined by a via
    for block in wiring:
        for path in split_paths(block, name):
            walk_path(path, name, shapes, links, widths, rule_widths, lef, vias)

    piece = Piece()
    for _ in shapes:
        piece.add()
    for a, b in links:
        piece.union(a, b)
    index = defaultdict(list)
    for k, (layer, rect) in enumerate(shapes):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                key = (layer, bx, by)
                for other in index[key]:
                    if touch(rect, shapes[other][1]):
                        piece.union(k, other)
                index[key].append(k)

    # A pin is metal too: the router may end two wires on one pin's shapes,
    # and the pin joins them. Every piece that touches a pin is joined to it.
    anchors = []
    for comp, pin in pins:
        pin_shapes = pin_rects(comp, pin, name, comps, ports, lef)
        found = []
        for layer, rect in pin_shapes:
            for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    for other in index.get((layer, bx, by), ()):
                        if touch(rect, shapes[other][1]):
                            found.append(other)
        for other in found[1:]:
            piece.union(found[0], other)
        anchors.append(found[0] if found else None)
    roots = set()
    for k, anchor in enumerate(anchors):
        roots.add(piece.find(anchor) if anchor is not None else ("alone", k))
    return len(pins), len(roots)


def split_paths(block, name):
    paths = []
    current = []
    for token in block:
        if token == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(token)
    paths.append(current)
    return [p for p in paths if p]


def walk_path(path, name, shapes, links, widths, rule_widths, lef, vias):
    layer = path[0]
    j = 1
    taper = False
    while j < len(path) and path[j] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if path[j] == "TAPER":
            taper = True
            j += 1
        else:
            if path[j] == "TAPERRULE":
                taper = True
            j += 2

    def width_of(layer_name):
        if not taper and layer_name in rule_widths:
            return rule_widths[layer_name]
        if layer_name not in widths:
            raise CheckError(f"net {name}: no width for layer {layer_name}")
        return round(widths[layer_name] * 1000)

    prev = None       # (x, y, ext)
    prev_shape = None  # index of the last shape at prev
    drawn = False
    while j < len(path):
        token = path[j]
        if token == "(":
            end = path.index(")", j)
            values = path[j + 1:end]
            x = prev[0] if values[0] == "*" else int(values[0])
            y = prev[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            point = (x, y, ext)
            if prev is not None:
                k = add_segment(prev, point, layer, width_of(layer), name, shapes)
                if prev_shape is not None:
                    links.append((prev_shape, k))
                prev_shape = k
                drawn = True
            prev = point
            j = end + 1
        elif token == "RECT":
            end = path.index(")", j)
            dx1, dy1, dx2, dy2 = (int(v) for v in path[j + 2:end])
            shapes.append((layer, (prev[0] + dx1, prev[1] + dy1, prev[0] + dx2, prev[1] + dy2)))
            k = len(shapes) - 1
            if prev_shape is not None:
                links.append((prev_shape, k))
            prev_shape = k
            drawn = True
            j = end + 1
        elif token == "MASK":
            j += 2
        elif token == "VIRTUAL":
            raise CheckError(f"net {name}: a VIRTUAL wire, which this check does not read")
        else:
            via = vias.get(token) or lef.vias.get(token)
            if via is None:
                raise CheckError(f"net {name}: unknown via or token {token}")
            if prev is None:
                raise CheckError(f"net {name}: via {token} before any point")
            j += 1
            if j < len(path) and path[j] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if path[j] != "N":
                    raise CheckError(f"net {name}: rotated via {token} {path[j]}")
                j += 1
            metals = [s for s in via if s[0] in widths]
            indices = []
            for via_layer, (x1, y1, x2, y2) in metals:
                shapes.append((via_layer, (prev[0] + round(x1 * 1000), prev[1] + round(y1 * 1000),
                                           prev[0] + round(x2 * 1000), prev[1] + round(y2 * 1000))))
                indices.append(len(shapes) - 1)
            for k in indices[1:]:
                links.append((indices[0], k))
            if prev_shape is not None and indices:
                links.append((prev_shape, indices[0]))
            layers = [s[0] for s in metals]
            if layer not in layers or len(set(layers)) != 2:
                raise CheckError(f"net {name}: via {token} does not join {layer}")
            layer = [l for l in layers if l != layer][0]
            prev_shape = indices[layers.index(layer)]
            prev = (prev[0], prev[1], None)
            drawn = True
    if not drawn and prev is not None:
        # A lone point: a square of the wire's width.
        half = width_of(layer) // 2
        ext = prev[2] if prev[2] is not None else half
        shapes.append((layer, (prev[0] - ext, prev[1] - ext, prev[0] + ext, prev[1] + ext)))


def add_segment(a, b, layer, width, name, shapes):
    half = width // 2
    ea = a[2] if a[2] is not None else half
    eb = b[2] if b[2] is not None else half
    if a[1] == b[1]:
        lo, hi = (a, b) if a[0] <= b[0] else (b, a)
        elo = ea if lo is a else eb
        ehi = eb if hi is b else ea
        rect = (lo[0] - elo, a[1] - half, hi[0] + ehi, a[1] + half)
    elif a[0] == b[0]:
        lo, hi = (a, b) if a[1] <= b[1] else (b, a)
        elo = ea if lo is a else eb
        ehi = eb if hi is b else ea
        rect = (a[0] - half, lo[1] - elo, a[0] + half, hi[1] + ehi)
    else:
        raise CheckError(f"net {name}: a diagonal wire from {a[:2]} to {b[:2]}")
    shapes.append((layer, rect))
    return len(shapes) - 1


def pin_rects(comp, pin, net, comps, ports, lef):
    if comp == "PIN":
        if pin not in ports:
            raise CheckError(f"net {net}: port {pin} not in PINS")
        return ports[pin]
    if comp not in comps:
        raise CheckError(f"net {net}: component {comp} not in COMPONENTS")
    master, location, orient = comps[comp]
    if master not in lef.macros:
        raise CheckError(f"net {net}: master {master} not in the LEFs")
    macro = lef.macros[master]
    pin_name = pin.replace("\\", "")
    if pin_name not in macro["pins"]:
        raise CheckError(f"net {net}: {master} has no pin {pin}")
    rects = [(layer, transform(rect, orient, macro["size"], location, macro["origin"]))
             for layer, rect in macro["pins"][pin_name]]
    if not rects:
        raise CheckError(f"net {net}: pin {master}/{pin} has no shape")
    return rects


def read_components(text):
    comps = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in tokens:
                j = tokens.index(key)
                comps[name] = (master, (int(tokens[j + 2]), int(tokens[j + 3])), tokens[j + 5])
                break
    return comps


def read_ports(text):
    ports = {}
    for tokens in statements(text, "PINS"):
        name = tokens[0]
        if "SPECIAL" in tokens or ("USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        shapes = []
        location = None
        orient = "N"
        for key in ("PLACED", "FIXED", "COVER"):
            if key in tokens:
                j = tokens.index(key)
                location = (int(tokens[j + 2]), int(tokens[j + 3]))
                orient = tokens[j + 5]
        if location is None:
            raise CheckError(f"port {name} is not placed")
        j = 0
        while j < len(tokens):
            if tokens[j] == "LAYER":
                layer = tokens[j + 1]
                k = j + 2
                while tokens[k] != "(":
                    k += 2
                x1, y1 = int(tokens[k + 1]), int(tokens[k + 2])
                x2, y2 = int(tokens[k + 5]), int(tokens[k + 6])
                if orient == "N":
                    box = (x1, y1, x2, y2)
                elif orient == "S":
                    box = (-x2, -y2, -x1, -y1)
                elif orient == "E":
                    box = (y1, -x2, y2, -x1)
                elif orient == "W":
                    box = (-y2, x1, -y1, x2)
                else:
                    raise CheckError(f"port {name}: orientation {orient} is not read by this check")
                shapes.append((layer, (location[0] + box[0], location[1] + box[1],
                                       location[0] + box[2], location[1] + box[3])))
                j = k + 7
            else:
                j += 1
        if not shapes:
            raise CheckError(f"port {name} has no shape")
        ports[name] = shapes
    return ports


def main():
    parser = argparse.ArgumentParser(description="every routed net joins all its pins")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        lef = Lef()
        for path in args.lef or default_lefs():
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
            lef.read(path)
        if not lef.widths or not lef.macros:
            raise CheckError("the LEFs gave no routing layer or no macro")
        with open(args.def_file) as handle:
            text = handle.read()
        if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
            raise CheckError("the DEF's units are not 1000 per micron")
        ctx = (lef, def_vias(text, lef), ndr_widths(text), read_components(text), read_ports(text))
        nets = statements(text, "NETS")
        opens = []
        checked = 0
        for tokens in nets:
            name = tokens[0]
            count, pieces = check_net(name, tokens[1:], ctx)
            if count < 2:
                continue
            checked += 1
            if pieces != 1:
                rule = "NONDEFAULTRULE" in tokens
                opens.append((name, count, pieces, rule))
    except CheckError as error:
        print(f"check_route_connectivity: FAIL {error}")
        return 1
    lines = [f"nets with two or more pins: {checked} of {len(nets)}",
             f"nets in more than one piece: {len(opens)}"]
    lines += [f"  {name}: {count} pins in {pieces} pieces{' (non-default rule)' if rule else ''}"
              for name, count, pieces, rule in opens]
    text_out = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text_out)
    sys.stdout.write(text_out)
    if checked == 0:
        print("check_route_connectivity: FAIL no net checked")
        return 1
    print("check_route_connectivity: " + ("FAIL" if opens else "PASS"))
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
