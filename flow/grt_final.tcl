# ----------------------------------------------------------------------------
# grt_final.tcl : global route after the antenna diodes, repair of their
# nets, and row decap; the route that detailed routing follows
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_1_grt_antennas.odb
read_routed_constraints
set_wire_estimates {slow 1.12 fast 0.88}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Global route
# ============================================================================

# A fresh route of the netlist with its diodes, in a new session: any
# repair_design after repair_antennas in one session stopped with EST-0104
# on run 11's tree (see flow/global_route.tcl).
source [file dirname [info script]]/grt_layers.tcl

global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt_diodes

# Slew, capacitance and fanout pins over their limits, from the report that
# is written to file (sta::max_fanout_violation_count stopped a session with
# a segmentation fault in run 15).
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
puts "diodes: [electrical_report $report_dir/6_1_grt_diodes_electrical.rpt] pins over the slew, capacitance or fanout limit"

# ============================================================================
# Repair of the diodes' nets
# ============================================================================

# Each diode's pin is a load, and Liberty allows eight on a net: in run 14
# the 1,300 diodes of the antenna session left 46 nets over the fanout limit
# (one at 27), 40 pins over the slew limit and 8 over the capacitance limit,
# and no resizer ran before detailed routing. The ECO stage's electrical
# repair then split those nets with buffers that it judged without wire,
# and setup fell from -0.260 to -6.214 ns. Here the nets still have the
# global route's estimate. Setup and hold are repaired to the margins of
# the rounds of flow/global_route.tcl.
#
# Case analysis holds scan_mode and scan_en constant in every mode, and the
# electrical repair skips the nets that it holds constant, yet sign-off
# judges their slew: on run 14's first route, 35 pins at the slow corner in
# func, the worst behind an inv_1 of scan_mode that drives ten loads
# (4.216 ns against 2.507), and the scan-out gates. The electrical repair
# therefore runs once with both ports free, and the constraints' case
# analysis is then set again.
global_route -start_incremental
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -max_utilization 70 -max_iterations 4000
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_end.rpt

estimate_parasitics -global_routing
report_stage grt_diodes_repair
puts "after repair: [electrical_report $report_dir/6_1_grt_repair_electrical.rpt] pins over the slew, capacitance or fanout limit"

# Nets that the repair split or moved may cross the ratio again; what is
# left is reported here and repaired after detailed routing.
check_antennas -report_file $report_dir/6_1_antennas_final.rpt

# ============================================================================
# Row decap
# ============================================================================

# The free sites of the rows take decap now, before detailed routing, since
# decap placed after it breaks Metal1 spacing to the wires. Plain fill cells
# would leave Activ, GatPoly and Metal1 under the kit's global densities,
# which decap raises. The ECO stage removes these cells where it needs room.
filler_placement -prefix ROWDECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt_final
report_cells grt

report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/6_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/6_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_1_grt_electrical.rpt

write_guides $::env(OUT_DIR)/6_1_grt.guide
write_db $::env(OUT_DIR)/6_1_grt.odb
