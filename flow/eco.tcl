# ----------------------------------------------------------------------------
# eco.tcl : antenna and timing repair on the routed and filled database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed_repair.tcl

open_stage 6_3_fill.odb
read_routed_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

# Extraction here would drop the router's patches from the database that is
# written below, so the fill stage's parasitics are read instead.
read_spef $::env(OUT_DIR)/6_3_fill.spef
report_stage eco_before

# ============================================================================
# Repair
# ============================================================================

# The antenna diodes and the timing repair share one detailed route, since
# each route after a repair reruns the router's passes over the whole die.
# A clean database is passed on unchanged, so the stage can be rerun. The
# passes are fewer than in the first route: each of the last ones took 5 to
# 10 minutes on run 9, held up by a few regions.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/6_4_antennas_first.rpt]
routed_repair eco $antennas 8 $::env(REPORT_DIR)/6_4_eco_drc.rpt

write_db $::env(OUT_DIR)/6_4_eco.odb
write_def $::env(OUT_DIR)/6_4_eco.def

check_antennas -report_file $::env(REPORT_DIR)/6_4_antennas.rpt
extract_routed $::env(OUT_DIR)/6_4_eco.spef
report_stage eco
report_cells eco
