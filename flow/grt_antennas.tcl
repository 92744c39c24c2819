# ----------------------------------------------------------------------------
# grt_antennas.tcl : global route of the repaired netlist, antenna repair and
# row decap, in a session with no resizer
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage $::env(GRT_INPUT).odb
read_routed_constraints
set_wire_estimates {slow 1.12 fast 0.88}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Global route
# ============================================================================

# The jumpers of the antenna repair live in the global routes, so the route
# that detailed routing follows is made here, in the same session as the
# repair. The rounds of flow/global_route.tcl route the same netlist with
# the same adjustments.
source [file dirname [info script]]/grt_layers.tcl

global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt

# ============================================================================
# Antennas
# ============================================================================

# Diodes where the global route predicts a violation. No resizer runs after
# them in this session (see flow/global_route.tcl); the routed stage's
# antenna check repairs what detailed routing leaves. Diodes only: a jumper
# lives in the global route alone, and the detailed router need not keep
# its layer change. In run 13 this session put in 521 jumpers and 303
# diodes for 587 nets and left none, and the first detailed route still
# left 413 nets over the ratio; every one of them cost the ECO stage a
# diode and a whole net routed again. A diode beside the gate lifts the
# kit's cumulative limit from 200 to about 40,000, whatever layers the
# router then takes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_antennas -report_file $report_dir/6_1_antennas.rpt
estimate_parasitics -global_routing
report_stage grt_antennas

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
