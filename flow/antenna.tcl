# ----------------------------------------------------------------------------
# antenna.tcl : antenna check on the first detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_2_route.odb
read_routed_constraints

set report_dir $::env(REPORT_DIR)

# Each repair after routing reruns the router's passes over the whole die
# (about an hour on run 9), and the incremental global route before it
# took 11 minutes on a copy of run 8b's routed database, so the diodes are
# put in by the ECO stage, together with the timing repair, under one
# route. This stage reports the antennas and the first route's timing.
write_db $::env(OUT_DIR)/6_2_drt.odb
write_def $::env(OUT_DIR)/6_2_drt.def

# ============================================================================
# Checks and reports
# ============================================================================

check_antennas -report_file $report_dir/6_2_antennas.rpt

extract_routed $::env(OUT_DIR)/6_2_drt.spef
report_stage drt
report_cells drt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/6_2_drt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/6_2_drt_paths.rpt
