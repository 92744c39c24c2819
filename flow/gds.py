# ----------------------------------------------------------------------------
# gds.py : stream the final DEF to GDS and add density fill
# ----------------------------------------------------------------------------

import json
import os
import sys

import pya

# Arguments come as klayout -rd variables
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
keepout = [float(value) for value in globals()["keepout"].split()]
top_name = globals().get("top", "nvmc")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]

# ============================================================================
# Stream
# ============================================================================

# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere loses its vias with only a warning, so every LEF is
# given here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", sram + ".lef") for sram in srams]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for sram in srams:
    layout.read(os.path.join(sram_dir, "gds", sram + ".gds"))

# Only the design's tree is kept
design = pya.Layout()
design.dbu = layout.dbu
design_top = design.create_cell(top_name)
design_top.copy_tree(top)

errors = 0
for cell in design.each_cell():
    if cell.is_empty() and "BITKIT" not in cell.name:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

layout = design
top = design_top
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


def box_region(x1, y1, x2, y2):
    return pya.Region(pya.Box(micron(x1), micron(y1), micron(x2), micron(y2)))


fill_names = set()


def fill_cell(name, layer, datatype, width, height):
    fill_names.add(name)
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(0, 0, micron(width), micron(height)))
    return cell


# ============================================================================
# Fill rules
# ============================================================================

# Density limits are read from the kit's rule values, so the report below
# follows the kit if it changes them.
rule_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in [os.path.join(rule_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
             os.path.join(rule_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]:
    with open(path) as handle:
        rules.update(json.load(handle)["drc_rules"])

# Metal fill is cut from the free area of a layer by a grid of squares, so no
# shape is wider than the largest fill (5 um) and shapes of neighbouring
# squares keep the gap. The gap sets what density an open area reaches.
# Metal2 and Metal3 keep 0.43 um, just over the kit's filler space of
# 0.42 um (M2Fil.b, M3Fil.b): with 0.5 um, run 16's layout reached 34.3 %
# of Metal2 over the die (35 % needed) and 24.6 % of Metal3 in its lowest
# 800 um window (25 % needed).
metals = [
    # name      layer  square  gap   over macros
    ("Metal1",      8,    5.0,  0.5,  False),
    ("Metal2",     10,    5.0,  0.43, False),
    ("Metal3",     30,    5.0,  0.43, False),
    ("Metal4",     50,    5.0,  1.2,  False),
    ("Metal5",     67,    5.0,  2.6,  True),
]
# Fill keeps 0.43 um from drawn metal (the kit's 0.42 um and a margin) and
# 0.5 um from an SRAM's outline, whose own shapes are not read. With 0.45
# and 1.0 um, and the gaps of 0.43 um above, run 16's layout reached 34.9 %
# of Metal2 over the die.
metal_space = 0.43
trans_space = 1.0
macro_space = 0.5
least_width = 1.0
# Pieces closer than this are dropped; it lies between the kit's filler
# space (0.42 um) and the least gap above.
fill_space = 0.425

cells = {}
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    cells[name] = fill_cell(f"{name}_fill", layer, 22, 5.0, 10.0)
activ_fill = fill_cell("Activ_fill", 1, 22, 3.4, 3.4)
poly_fill = fill_cell("GatPoly_fill", 5, 22, 5.0, 1.4)

# Density layers as the rules count them: drawn, fill and mask shapes, less
# slits, with the global and the window limits
density_layers = [
    ("Activ",      1, [0, 20, 22], rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"]),
    ("GatPoly",    5, [0, 22],     rules["GFil_g"], None,             None,             None),
    ("Metal1",     8, [0, 22],     rules["M1_j"],   rules["M1_k"],    rules["MFil_h"],  rules["MFil_k"]),
    ("Metal2",    10, [0, 22],     rules["Mn_j"],   rules["Mn_k"],    rules["MFil_h"],  rules["MFil_k"]),
    ("Metal3",    30, [0, 22],     rules["Mn_j"],   rules["Mn_k"],    rules["MFil_h"],  rules["MFil_k"]),
    ("Metal4",    50, [0, 22],     rules["Mn_j"],   rules["Mn_k"],    rules["MFil_h"],  rules["MFil_k"]),
    ("Metal5",    67, [0, 22],     rules["Mn_j"],   rules["Mn_k"],    rules["MFil_h"],  rules["MFil_k"]),
    ("TopMetal1", 126, [0, 22],    rules["TM1_c"],  rules["TM1_d"],   None,             None),
    ("TopMetal2", 134, [0, 22],    rules["TM2_c"],  rules["TM2_d"],   None,             None),
]
window_size = micron(rules["MFil_h_w"])
if rules["AFil_g_w"] != rules["MFil_h_w"]:
    print("error: Activ and metal density windows differ")
    sys.exit(1)


# A fill shape may touch the edge of its area, which is the blocked metal
# grown by the spacing, so every tile keeps half the spacing from its edges
# and what one size leaves is narrowed by the spacing for the next.
def fill(region, cell, width, height, spacing, tile_box):
    edge = micron(spacing / 2 + 0.05)
    region = region & pya.Region(tile_box.enlarged(-edge, -edge))
    if region.is_empty():
        return pya.Region()
    remaining = []
    top.fill_region(region, cell.cell_index(), pya.Box(0, 0, micron(width), micron(height)),
                    pya.Vector(micron(width + spacing), 0), pya.Vector(0, micron(height + spacing)),
                    None, remaining, pya.Vector(micron(spacing), micron(spacing)), None, pya.Box())
    return pya.Region(remaining) if remaining else pya.Region()


# Each grid square belongs to the tile that holds its lower-left corner, so
# the tiles need not line up with the grid. An opening by the least width
# drops slivers, but where it cuts a neck it can leave two pieces closer than
# the fill spacing, and such pieces are dropped whole.
def metal_fill(area, blocked, square, gap, tile_box):
    pitch = micron(square + gap)
    size = micron(square)
    first_x = die_box.left + -((die_box.left - tile_box.left) // pitch) * pitch
    first_y = die_box.bottom + -((die_box.bottom - tile_box.bottom) // pitch) * pitch
    squares = pya.Region()
    for x in range(first_x, tile_box.right, pitch):
        for y in range(first_y, tile_box.top, pitch):
            squares.insert(pya.Box(x, y, x + size, y + size))
    half = micron(least_width / 2)
    shapes = ((area - blocked) & squares).sized(-half).sized(half) & squares
    result = shapes.rectangles()
    for polygon in shapes.non_rectangles().each():
        result.insert(rectangles_from(polygon))
    errors = result.space_check(micron(fill_space))
    if not errors.is_empty():
        result -= result.interacting(errors.polygons(1))
    return result


# A staircase polygon fails the width rule across its inner corners, so it
# is cut into slabs, and slabs are kept, largest first, that stay clear of
# those already kept.
def rectangles_from(polygon):
    least = micron(least_width)
    space = micron(fill_space)
    best = []
    for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids):
        slabs = sorted((piece.bbox() for piece in polygon.decompose_trapezoids(mode)),
                       key=lambda box: -box.area())
        kept = []
        for slab in slabs:
            if slab.width() < least or slab.height() < least:
                continue
            if not any(slab.enlarged(space, space).overlaps(other) for other in kept):
                kept.append(slab)
        if sum(box.area() for box in kept) > sum(box.area() for box in best):
            best = kept
    return pya.Region(best)


# ============================================================================
# Density windows
# ============================================================================

# Windows step by half their size from the lower-left corner of the die, and
# a last row and column end on its top and right edges.
def window_starts(low, length):
    if length <= window_size:
        return [(low, length)]
    step = window_size // 2
    count = 1 + (length - window_size) // step
    starts = [(low + k * step, window_size) for k in range(count)]
    if length > window_size + (count - 1) * step:
        starts.append((low + length - window_size, window_size))
    return starts


die_box = top.bbox()
windows = [pya.Box(x, y, x + width, y + height)
           for x, width in window_starts(die_box.left, die_box.width())
           for y, height in window_starts(die_box.bottom, die_box.height())]
cuts_x = sorted({edge for window in windows for edge in (window.left, window.right)})
cuts_y = sorted({edge for window in windows for edge in (window.bottom, window.top)})


# Areas are summed in the cells between window edges, so every window is a
# sum of whole cells.
def measure(region, areas, name, tile_box):
    for i in range(len(cuts_x) - 1):
        if cuts_x[i + 1] <= tile_box.left or cuts_x[i] >= tile_box.right:
            continue
        for j in range(len(cuts_y) - 1):
            if cuts_y[j + 1] <= tile_box.bottom or cuts_y[j] >= tile_box.top:
                continue
            cell = pya.Box(cuts_x[i], cuts_y[j], cuts_x[i + 1], cuts_y[j + 1])
            key = f"{name} {i} {j}"
            areas[key] = areas.get(key, 0) + (region & pya.Region(cell)).area()


# ============================================================================
# Tiles
# ============================================================================

# The layout is filled in tiles, each from the shapes near it, since one
# flat pass over the whole die takes too long.
tile = micron(100.0)
margin = micron(8.0)
die = pya.Region(die_box)
frame = die.sized(-micron(1.0)) - box_region(*keepout).sized(micron(1.0))
layer_index = {}


def near(layer, datatype, box, inside_cells=True, inside_macros=True):
    key = (layer, datatype)
    if key not in layer_index:
        layer_index[key] = layout.find_layer(layer, datatype)
    index = layer_index[key]
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_overlapping(index, box)
    if not inside_cells:
        shapes.unselect_cells("sg13g2_*")
        shapes.select_cells("sg13g2_fill_*")
    if not inside_macros:
        shapes.unselect_cells("RM_IHPSG13*")
    return pya.Region(shapes)


def fill_tile(box, metal_shapes, areas):
    window = box.enlarged(margin, margin)
    inside = frame & pya.Region(box)
    macros = pya.Region()
    cell_outlines = pya.Region()
    logic_outlines = pya.Region()
    for instance in top.each_overlapping_inst(window):
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_") or name in fill_names:
            continue
        if name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
        else:
            cell_outlines.insert(instance.bbox())
            if not name.startswith("sg13g2_fill_"):
                logic_outlines.insert(instance.bbox())
    trans = near(26, 0, window)
    no_fill = near(160, 0, window)

    # Metal1 to Metal5
    # Logic cells leave no room for Metal1 fill, but fill cells hold only
    # their rails, so Metal1 is filled over the fill cells and outside rows.
    # Fill squares reach past the tile, so their area is the frame itself.
    # Shapes inside logic cells and macros are not read one by one where their
    # whole outline is blocked, since sizing them costs most of the run.
    tile_fill = {}
    for name, layer, square, gap, over_macros in metals:
        shapes = pya.Region()
        if inside.is_empty():
            tile_fill[name] = shapes
            continue
        area = frame & pya.Region(window)
        blocked = pya.Region()
        if layer == 8:
            area -= logic_outlines
            blocked += logic_outlines.sized(micron(metal_space))
        if not over_macros:
            area -= macros.sized(micron(macro_space))
        for datatype in [0, 2]:
            blocked += near(layer, datatype, window, False, over_macros)
        blocked = blocked.sized(micron(metal_space))
        blocked += near(layer, 23, window) + near(layer, 24, window) + no_fill
        blocked += trans.sized(micron(trans_space))
        shapes = metal_fill(area, blocked, square, gap, box)
        metal_shapes[name] += shapes
        tile_fill[name] = shapes

    # TopMetal1 and TopMetal2
    for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
        if inside.is_empty():
            break
        blocked = (near(layer, 0, window) + near(layer, 2, window)).sized(micron(3.0))
        blocked += near(layer, 23, window) + trans.sized(micron(4.9))
        fill(inside - blocked, cells[name], 5.0, 10.0, 3.05, box)

    # Activ and GatPoly
    # Inside the rows the well edges leave no room for a fill square, so
    # Activ and GatPoly fill only outside the cells and macros. GatPoly fill
    # goes only where no Activ fill was placed, so no fill square forms a gate.
    outside = inside - cell_outlines - cell_outlines.sized(micron(1.0)) - macros.sized(micron(1.5))
    if not outside.is_empty():
        reach = outside.bbox().enlarged(micron(2.0), micron(2.0))
        nwell = near(31, 0, reach)
        blocked = nwell.sized(micron(1.1)) - nwell.sized(-micron(1.1))
        for layer, datatype in [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)]:
            blocked += near(layer, datatype, reach).sized(micron(1.1))
        blocked += trans.sized(micron(1.1)) + near(1, 23, reach) + near(5, 23, reach)
        free = outside - blocked
        fill(free, activ_fill, 3.4, 3.4, 1.6, box)
        fill(free - near(1, 22, window).sized(micron(1.1)), poly_fill, 5.0, 1.4, 1.1, box)

    # Density of the tile
    tile_region = pya.Region(box)
    for name, layer, datatypes, *limits in density_layers:
        drawn = pya.Region()
        for datatype in datatypes:
            drawn += near(layer, datatype, box)
        drawn = (drawn - near(layer, 24, box)) & tile_region
        measure(drawn.merged(), areas, name, box)
        if name in tile_fill:
            measure(tile_fill[name], areas, name, box)


# ============================================================================
# Fill
# ============================================================================

# Bands of tiles are filled in parallel by forked copies of this process.
# Each copy writes its fill, under cell names of its own, and its areas for
# the parent to merge.
workers = int(globals().get("workers", "8"))
tiles = [pya.Box(x, y, min(x + tile, die_box.right), min(y + tile, die_box.top))
         for y in range(die_box.bottom, die_box.top, tile)
         for x in range(die_box.left, die_box.right, tile)]
parts = []
children = []
for worker in range(workers):
    part = f"{gds_file}.part{worker}"
    parts.append(part)
    child = os.fork()
    if child:
        children.append(child)
        continue
    metal_shapes = {name: pya.Region() for name, *rest in metals}
    areas = {}
    for box in tiles[worker::workers]:
        fill_tile(box, metal_shapes, areas)
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name not in fill_names:
            instance.delete()
    top.clear_shapes()
    for name, layer, *rest in metals:
        top.shapes(layout.layer(layer, 22)).insert(metal_shapes[name])
    for cell in layout.each_cell():
        if cell.name in fill_names:
            cell.name = f"{cell.name}_{worker}"
    save = pya.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(part, save)
    with open(f"{part}.json", "w") as handle:
        json.dump(areas, handle)
    os._exit(0)

failed = 0
for child in children:
    pid, status = os.waitpid(child, 0)
    failed += status != 0
if failed:
    print(f"error: {failed} fill workers failed")
    sys.exit(1)
for name in fill_names:
    layout.delete_cell(layout.cell(name).cell_index())
areas = {}
for part in parts:
    layout.read(part)
    with open(f"{part}.json") as handle:
        for key, value in json.load(handle).items():
            areas[key] = areas.get(key, 0) + value
    os.remove(part)
    os.remove(f"{part}.json")
print(f"fill: {len(tiles)} tiles in {workers} workers")

layout.write(gds_file)
print(f"wrote {gds_file}")

# ============================================================================
# Density report
# ============================================================================

# Every layer is held to its global limits and to the lowest and highest of
# its windows. A miss fails the stage after the GDS is written, so the GDS
# can still be inspected.
def window_area(name, window):
    total = 0
    for i in range(len(cuts_x) - 1):
        for j in range(len(cuts_y) - 1):
            if window.contains(pya.Point(cuts_x[i], cuts_y[j])) and \
               window.contains(pya.Point(cuts_x[i + 1], cuts_y[j + 1])):
                total += areas.get(f"{name} {i} {j}", 0)
    return total


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


print(f"density: {len(windows)} windows of {rules['MFil_h_w']:.0f} um")
print(f"{'layer':10} {'global':>7} {'min':>5} {'max':>5} {'lowest':>7} {'highest':>7} {'min':>5} {'max':>5}")
misses = []
for name, layer, datatypes, global_min, global_max, window_min, window_max in density_layers:
    total = window_area(name, die_box) / die_box.area()
    ratios = [window_area(name, window) / window.area() for window in windows]
    lowest, highest = min(ratios), max(ratios)
    print(f"{name:10} {percent(total):>7} {percent(global_min):>5} {percent(global_max):>5} "
          f"{percent(lowest):>7} {percent(highest):>7} {percent(window_min):>5} {percent(window_max):>5}")
    if total < global_min or (global_max is not None and total > global_max):
        misses.append(f"{name} global")
    if window_min is not None and lowest < window_min:
        misses.append(f"{name} window low")
    if window_max is not None and highest > window_max:
        misses.append(f"{name} window high")
if misses:
    print("error: density misses " + ", ".join(misses))
    sys.exit(1)
