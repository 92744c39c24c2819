# ----------------------------------------------------------------------------
# global_place.tcl : global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(OUT_DIR)/3_pdn.odb
read_timing_libraries
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ============================================================================
# Global placement
# ============================================================================

# Routability-driven placement took 17 minutes here and is left to the
# density target and cell padding.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

write_db $::env(OUT_DIR)/4_1_global.odb
