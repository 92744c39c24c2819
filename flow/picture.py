# ----------------------------------------------------------------------------
# picture.py : layout picture of a placed DEF
# ----------------------------------------------------------------------------

import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_lef = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram_lef}/{name}.lef" for name in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "RM_IHPSG13_1P_512x32_c2_bm_bist")]
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Supply straps stay visible over the cells, signal wires are left out
for layer in view.each_layer():
    name = layer.source
    layer.visible = not any(word in name for word in ("Via", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD"))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(width))
