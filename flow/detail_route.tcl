# ----------------------------------------------------------------------------
# detail_route.tcl : first detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_1_grt.odb
read_routed_constraints

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Detailed route
# ============================================================================

# The router's passes are bounded so that the stage ends in a few hours.
# Markers left after the last pass are reported to sign-off. The route is
# written as a stage of its own, since it took 3 hours in run 9 and the
# antenna repair that follows reroutes for another hour. Each pass writes its
# markers to a report of its own, so that the first pass's markers can be
# drawn over the layout (runs/marker_map.py).
detailed_route \
  -droute_end_iter 12 \
  -drc_report_iter_step 1 \
  -or_seed 7 \
  -output_drc $report_dir/6_2_route_drc.rpt \
  -verbose 1

write_db $::env(OUT_DIR)/6_2_route.odb
check_antennas -report_file $report_dir/6_2_route_antennas.rpt
