# ----------------------------------------------------------------------------
# route_clean_trial.tcl : full detailed route after the ECO rounds (trial)
# ----------------------------------------------------------------------------

source flow/backend.tcl
source flow/routed_repair.tcl

open_stage 6_4_eco.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Detailed route
# ============================================================================

# Each ECO round's router stops after its fifth pass, to avoid the one-worker
# stalls of run 16's later passes, so the last round leaves its markers
# (run 19: 274, at two SRAM channel mouths). The router here runs the first
# route's thirteen passes over the kept wires. A net that it opens is routed
# again from its guides, as in the rounds.
detailed_route \
  -droute_end_iter 12 \
  -or_seed 7 \
  -output_drc $report_dir/6_5_clean_drc.rpt \
  -verbose 1
report_step_time detailed_route
repair_open_nets clean $report_dir/6_5_clean_drc.rpt
check_placement -verbose

write_db  $::env(OUT_DIR)/6_5_clean.odb
write_def $::env(OUT_DIR)/6_5_clean.def

# The rerouted nets are judged, not repaired: a new diode needs another round
check_antennas -report_file $report_dir/6_5_clean_antennas.rpt

# The extraction goes in ahead of the constraints, as in the ECO rounds
extract_routed $::env(OUT_DIR)/6_5_clean.spef
read_routed_constraints
report_stage clean
report_cells clean
