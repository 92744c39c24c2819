# ----------------------------------------------------------------------------
# gds.py : stream the final DEF to GDS and add density fill
# ----------------------------------------------------------------------------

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

# Metal fill takes 4 um squares 1.2 um apart, then 4 by 2 um strips, which
# fit between the rails of a row, then 2 um squares (the least width and
# area of a fill shape) in what is left, each 0.5 um from other
# metal and 1 um from TRANS. In open areas that is 59 % of the layer.
metals = [
    ("Metal1", 8, 1.2, True),
    ("Metal2", 10, 1.2, True),
    ("Metal3", 30, 1.2, True),
    ("Metal4", 50, 1.2, True),
    ("Metal5", 67, 1.2, False),
]
cells = {}
for name, layer, spacing, avoid_macros in metals:
    cells[name] = (fill_cell(f"{name}_fill_large", layer, 22, 4.0, 4.0),
                   fill_cell(f"{name}_fill_strip", layer, 22, 4.0, 2.0),
                   fill_cell(f"{name}_fill_small", layer, 22, 2.0, 2.0))
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    cells[name] = fill_cell(f"{name}_fill", layer, 22, 5.0, 10.0)
activ_fill = fill_cell("Activ_fill", 1, 22, 3.4, 3.4)
poly_fill = fill_cell("GatPoly_fill", 5, 22, 5.0, 1.4)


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


# The layout is filled in tiles, each from the shapes near it, since one
# flat pass over the whole die takes too long.
tile = micron(100.0)
margin = micron(6.0)
die_box = top.bbox()
die = pya.Region(die_box)
frame = die.sized(-micron(1.0)) - box_region(*keepout).sized(micron(1.0))
layer_index = {}


def near(layer, datatype, box):
    key = (layer, datatype)
    if key not in layer_index:
        layer_index[key] = layout.find_layer(layer, datatype)
    index = layer_index[key]
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_overlapping(index, box))


def fill_tile(box):
    window = box.enlarged(margin, margin)
    inside = frame & pya.Region(box)
    if inside.is_empty():
        return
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

    # Logic cells leave no room for Metal1 fill, but fill cells hold only
    # their rails, so Metal1 is filled over the fill cells and outside rows.
    outside_cells = inside - cell_outlines
    for name, layer, spacing, avoid_macros in metals:
        region = inside - logic_outlines if layer == 8 else inside
        if region.is_empty():
            continue
        blocked = (near(layer, 0, window) + near(layer, 2, window)).sized(micron(0.5))
        blocked += near(layer, 23, window) + near(layer, 24, window) + near(160, 0, window)
        blocked += trans.sized(micron(1.0))
        if avoid_macros:
            blocked += macros.sized(micron(1.0))
        large_cell, strip_cell, small_cell = cells[name]
        left = fill(region - blocked, large_cell, 4.0, 4.0, spacing, box)
        left = fill(left, strip_cell, 4.0, 2.0, spacing, box)
        fill(left, small_cell, 2.0, 2.0, spacing, box)

    for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
        blocked = (near(layer, 0, window) + near(layer, 2, window)).sized(micron(3.0))
        blocked += near(layer, 23, window) + trans.sized(micron(4.9))
        fill(inside - blocked, cells[name], 5.0, 10.0, 3.05, box)

    # Inside the rows the well edges leave no room for a fill square, so
    # Activ and GatPoly fill only outside the cells and macros. GatPoly fill
    # goes only where no Activ fill was placed, so no fill square forms a gate.
    outside = outside_cells - cell_outlines.sized(micron(1.0)) - macros.sized(micron(1.5))
    if outside.is_empty():
        return
    nwell = near(31, 0, window)
    blocked = nwell.sized(micron(1.1)) - nwell.sized(-micron(1.1))
    for layer, datatype in [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)]:
        blocked += near(layer, datatype, window).sized(micron(1.1))
    blocked += trans.sized(micron(1.1)) + near(1, 23, window) + near(5, 23, window)
    area = outside - blocked
    fill(area, activ_fill, 3.4, 3.4, 1.6, box)
    fill(area - near(1, 22, window).sized(micron(1.1)), poly_fill, 5.0, 1.4, 1.1, box)


# ============================================================================
# Fill
# ============================================================================

# Bands of tiles are filled in parallel by forked copies of this process,
# and each copy writes its fill cells, under names of its own, for the
# parent to merge.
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
    for box in tiles[worker::workers]:
        fill_tile(box)
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name not in fill_names:
            instance.delete()
    top.clear_shapes()
    for cell in layout.each_cell():
        if cell.name in fill_names:
            cell.name = f"{cell.name}_{worker}"
    save = pya.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(part, save)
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
for part in parts:
    layout.read(part)
    os.remove(part)
print(f"fill: {len(tiles)} tiles in {workers} workers")

layout.write(gds_file)
print(f"wrote {gds_file}")
