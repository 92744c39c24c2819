# ----------------------------------------------------------------------------
# grt_antennas.tcl : global route of the repaired netlist and antenna repair,
# in a session with no resizer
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

# The rounds of flow/global_route.tcl route the same netlist with the same
# adjustments. The route that detailed routing follows is made in
# flow/grt_final.tcl, after the electrical and timing repair of the diodes'
# nets.
source [file dirname [info script]]/grt_layers.tcl

global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt

# ============================================================================
# Antennas
# ============================================================================

# Diodes where the global route predicts a violation. No resizer runs after
# them in this session (see flow/global_route.tcl); flow/grt_final.tcl
# repairs their nets in a session of its own, and the routed stage's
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_1_grt_antennas_electrical.rpt

write_db $::env(OUT_DIR)/6_1_grt_antennas.odb

