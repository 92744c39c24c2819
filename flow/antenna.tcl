# ----------------------------------------------------------------------------
# antenna.tcl : antenna repair on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_2_route.odb
read_routed_constraints

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Antennas
# ============================================================================

# Diodes need free sites, so the row decap gives way while they are placed
# and fills the rows again before the router's second pass.
set block [ord::get_db_block]
if {[check_antennas -report_file $report_dir/6_2_antennas_first.rpt] > 0} {
  foreach inst [$block getInsts] {
    if {[string match ROWDECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement -prefix ROWDECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route \
    -droute_end_iter 12 \
    -or_seed 7 \
    -output_drc $report_dir/6_2_drc.rpt \
    -verbose 1
}

# The router's patches are lost at parasitic extraction, so the database and
# the DEF are written first.
write_db $::env(OUT_DIR)/6_2_drt.odb
write_def $::env(OUT_DIR)/6_2_drt.def

# ============================================================================
# Checks and reports
# ============================================================================

check_antennas -report_file $report_dir/6_2_antennas.rpt

extract_routed $::env(OUT_DIR)/6_2_drt.spef
report_stage drt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/6_2_drt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/6_2_drt_paths.rpt
