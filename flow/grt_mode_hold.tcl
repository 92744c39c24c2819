# ----------------------------------------------------------------------------
# grt_mode_hold.tcl : electrical, setup and hold repair of one test mode
# after the global route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

# The rounds of flow/global_route.tcl repair func mode only. In scan shift
# the core registers take tck through the clock multiplexer, and after run
# 11's tree the tck synchronizers' first stages missed hold by up to
# 0.084 ns at the fast corner (log_req to u_log_req_sync). Each test mode
# gets a session of its own, with its own constraints, that repairs hold
# where the route shows a miss. Setup is repaired too: run 14's route read
# -0.305 ns in mbist where func mode had +0.152 ns.
#
# The electrical repair of func mode skips nets that its case analysis holds
# constant, such as the scan-out gates, which drive long wires to their
# port buffers only in shift. Run 9's sign-off found them up to 546.5 fF in
# shift, and run 14's antenna session 4.84 ns of slew on them, so each test
# mode repairs slew, capacitance and fanout on its own nets too.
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

# Slew, capacitance and fanout pins over their limits, from the report that
# is written to file (sta::max_fanout_violation_count stopped the session
# with a segmentation fault in run 15's first attempt).
proc electrical_report {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set stream [open $file r]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

puts "$mode: [electrical_report $report_dir/${output}_electrical.rpt] pins over the slew, capacitance or fanout limit"
# Every test mode's session repairs, to the margins of func mode's rounds;
# a clean mode costs only the repair's passes over its nets.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -max_utilization 70 -max_iterations 4000
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion_end.rpt

estimate_parasitics -global_routing
puts "$mode after repair: [electrical_report $report_dir/${output}_electrical_end.rpt] pins over the slew, capacitance or fanout limit"
report_stage grt_${mode}_repair
report_cells grt_${mode}_repair

write_db $::env(OUT_DIR)/$output.odb
