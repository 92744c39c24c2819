# ----------------------------------------------------------------------------
# global_route.tcl : global route, incremental repair and antennas
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

# One round of global route and timing repair, in a session of its own. The
# antenna repair follows in flow/grt_antennas.tcl, in a new session again:
# on run 11's tree any repair_design after repair_antennas in one session
# stopped with EST-0104 (inconsistent parasitics state), and repair_antennas
# after a repair round stopped with GRT-0183 (heap underflow in the maze
# route of a trunk net). Each of them alone after a fresh global route
# passed. A round that starts or ends with every slack met writes a .clean
# mark, which ends the rounds.
set input  $::env(GRT_INPUT)
set output $::env(GRT_OUTPUT)
set round  $::env(GRT_ROUND)

open_stage $input.odb
read_routed_constraints

# Sign-off extracts the slow corner with 12 % more capacitance and the fast
# corner with 12 % less, so the estimates follow it.
set_wire_estimates {slow 1.12 fast 0.88}

set report_dir $::env(REPORT_DIR)

# Clock nets stay off Metal1 and Metal2, whose resistance put up to 0.75 ns
# on single tree stages and 1.2 ns of hold misses at the port registers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

# ============================================================================
# Global route
# ============================================================================

# The layer adjustments are shared with flow/grt_antennas.tcl.
source [file dirname [info script]]/grt_layers.tcl

global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/${output}_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt_${round}

# ============================================================================
# Incremental repair
# ============================================================================

proc slacks_met {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -min] < 0} {
      return 0
    }
  }
  return [expr {[sta::worst_slack -corner slow -max] >= 0}]
}

proc mark_clean {output} {
  set file [open $::env(OUT_DIR)/$output.clean w]
  close $file
}

if {[slacks_met]} {
  write_db $::env(OUT_DIR)/$output.odb
  mark_clean $output
  exit
}

# Setup is repaired to 0.15 ns and hold to 0.05 ns, which covers most of the
# spread of the estimate against the routed extraction on the worst paths.
# The incremental route at the end of run 11's first round took 0.36 ns of
# the repair's setup back (+0.157 ns in the repair, -0.206 ns after it), so
# the next round starts from a fresh route of the repaired netlist.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
report_step_time repair_design
repair_timing -setup -setup_margin 0.15 -max_utilization 70 -max_iterations 4000
report_step_time repair_setup
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20
report_step_time repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion_end.rpt

estimate_parasitics -global_routing
report_stage grt_repair_${round}
report_cells grt_repair_${round}

write_db $::env(OUT_DIR)/$output.odb
if {[slacks_met]} {
  mark_clean $output
}
