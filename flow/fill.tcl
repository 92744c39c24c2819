# ----------------------------------------------------------------------------
# fill.tcl : filler cells in the routed rows
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_2_drt.odb

# Decap after routing can break Metal1 spacing to the wires, so the gaps
# take plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_cells fill

write_db $::env(OUT_DIR)/6_3_fill.odb

read_routed_constraints
extract_routed $::env(OUT_DIR)/6_3_fill.spef
report_stage fill
