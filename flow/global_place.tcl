# ----------------------------------------------------------------------------
# global_place.tcl : global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(OUT_DIR)/3_pdn.odb
read_timing_libraries
read_checked_sdc $::env(SDC_FUNC)
set_wire_estimates {{} 1.12}
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer at every signal port. Added after routing they
# cost a reroute of every edge, so they go in ahead of placement. Ports under
# case analysis (scan_mode, scan_en) are left to their buffer trees.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ============================================================================
# Global placement
# ============================================================================

# Routability-driven placement took 17 minutes here and is left to the
# density target and cell padding.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

write_db $::env(OUT_DIR)/4_1_global.odb
