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

# Routability-driven placement. The first detailed routes of runs 9 and 10
# met most of their markers in the band between the SRAM columns, where the
# global route filled 80 to 107 % of the Metal2 tracks while the east third
# of the die stayed almost empty (runs/routing_trials.rst). The placer's
# congestion estimate is judged against the share of each layer that the
# detailed router can use beside the pins, so that it inflates the cells of
# the band and spreads them east. The global-route stage sets its own
# adjustments. Congestion from the global router itself
# (-routability_use_grt) stopped the placer with a floating-point exception
# in its timing-driven repair.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

write_db $::env(OUT_DIR)/4_1_global.odb
