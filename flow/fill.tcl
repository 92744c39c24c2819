# ----------------------------------------------------------------------------
# fill.tcl : filled rows checked, parasitics extracted
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_2_drt.odb

# The rows were filled before detailed routing, and a second filler pass
# would overlap those cells, so this stage only checks that every site is
# taken.
global_connect
check_placement -verbose
report_cells fill

write_db $::env(OUT_DIR)/6_3_fill.odb

read_routed_constraints
extract_routed $::env(OUT_DIR)/6_3_fill.spef
report_stage fill
