# ----------------------------------------------------------------------------
# grt_mode_hold.tcl : hold repair of one test mode after the global route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

# The rounds of flow/global_route.tcl repair func mode only. In scan shift
# the core registers take tck through the clock multiplexer, and after run
# 11's tree the tck synchronizers' first stages missed hold by up to
# 0.084 ns at the fast corner (log_req to u_log_req_sync). Each test mode
# gets a session of its own, with its own constraints, that repairs hold
# where the route shows a miss. The resizer keeps the mode's setup slack.
set mode   $::env(MODE)
set output $::env(GRT_OUTPUT)

open_stage $::env(GRT_INPUT).odb
read_routed_constraints constraints/nvmc_$mode.sdc
set_wire_estimates {slow 1.12 fast 0.88}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

set report_dir $::env(REPORT_DIR)

source [file dirname [info script]]/grt_layers.tcl
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/${output}_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt_$mode

proc hold_met {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -min] < 0} {
      return 0
    }
  }
  return 1
}

if {![hold_met]} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion_end.rpt

  estimate_parasitics -global_routing
  report_stage grt_${mode}_hold
  report_cells grt_${mode}_hold
}

write_db $::env(OUT_DIR)/$output.odb
