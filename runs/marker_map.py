# ----------------------------------------------------------------------------
# marker_map.py : router markers drawn over a placed DEF
# ----------------------------------------------------------------------------
#
# klayout -zz -rd def_file=D -rd drc_file=R -rd png_file=P [-rd layer=Metal2]
#         [-rd bin_um=20] -r runs/marker_map.py
#
# Prints the marker count per layer and type and the densest bins, and draws
# every marker (grown to one bin) in red over the cells, macros and straps.

import collections
import os
import re
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_lef = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
only_layer = globals().get("layer", "")
bin_um = float(globals().get("bin_um", "20"))

# ============================================================================
# Markers
# ============================================================================

pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = []
kind = None
with open(drc_file) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        if "bbox" not in line:
            continue
        match = pattern.search(line)
        if match is None or kind is None:
            sys.exit(f"marker_map: unparsed line: {line.strip()}")
        x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5), x1, y1, x2, y2))
if not markers:
    sys.exit(f"marker_map: no marker in {drc_file}")

by_type = collections.Counter((layer_name, kind) for kind, layer_name, *_ in markers)
print(f"{len(markers)} markers")
for (layer_name, kind), count in sorted(by_type.items(), key=lambda item: -item[1]):
    print(f"  {layer_name:8s} {kind:24s} {count:7d}")

chosen = [m for m in markers if not only_layer or m[1] == only_layer]
bins = collections.Counter((int(m[2] // bin_um), int(m[3] // bin_um)) for m in chosen)
print(f"densest {bin_um:.0f} um bins ({only_layer or 'every layer'}):")
for (column, row), count in bins.most_common(15):
    print(f"  x {column * bin_um:7.0f}  y {row * bin_um:7.0f}  {count:5d}")
band = collections.Counter(int(m[2] // 100) for m in chosen)
print("markers per 100 um column in x:")
print("  " + " ".join(f"{column * 100}:{band[column]}" for column in sorted(band)))

# ============================================================================
# Picture
# ============================================================================

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram_lef}/{name}.lef" for name in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "RM_IHPSG13_1P_512x32_c2_bm_bist")]
lefdef.read_lef_with_def = False
lefdef.produce_wiring = False

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
for node in view.each_layer():
    name = node.source
    node.visible = any(word in name for word in ("TopMetal1", "Metal5", "OUTLINE", "PR_boundary")) or "189/" in name

layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker_layer = layout.layer(pya.LayerInfo(999, 0, "markers"))
grow = bin_um / 2 / layout.dbu
for _, _, x1, y1, x2, y2 in chosen:
    box = pya.Box(int(x1 / layout.dbu), int(y1 / layout.dbu), int(x2 / layout.dbu), int(y2 / layout.dbu))
    top.shapes(marker_layer).insert(box.enlarged(int(grow), int(grow)))

node = pya.LayerPropertiesNode()
node.source = "999/0"
node.fill_color = 0xff0000
node.frame_color = 0xff0000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 900)
print(f"picture: {png_file}")
