# ----------------------------------------------------------------------------
# global_route.tcl : global route, incremental repair and antennas
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 5_1_cts.odb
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

# Metal2 reaches every pin, and the router's first pass left most of its
# shorts there on run 8 (26,889 of 93,952 markers with a tenth held back),
# so it keeps 0.15 and Metal3 0.05. Larger reserves overflowed, over nets
# that must run around an SRAM of the west column.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt

# ============================================================================
# Antennas
# ============================================================================

# Diodes and jumpers go in ahead of the timing repair, straight after the
# first global route, so that one repair round judges the diodes' load and
# one incremental route follows. After a repair round, the antenna repair
# stopped twice: with EST-0104 (inconsistent parasitics state) at the next
# estimate on run 10's tree, and with GRT-0183 (heap underflow in the maze
# route of a trunk net) in its own incremental route on run 11's. Straight
# after the global route, the same repair on run 11's tree ended with no
# violation left and the estimate and an incremental route after it passed.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
report_stage grt_antennas

# ============================================================================
# Incremental repair
# ============================================================================

# Setup is repaired to 0.15 ns and hold to 0.05 ns, which covers most of the
# spread of the estimate against the routed extraction on the worst paths.
# The routed stage's antenna check repairs what the new buffers bring.
proc repair_round {stage iterations} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.15 -max_utilization 70 -max_iterations $iterations
  repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_1_congestion_$stage.rpt

  estimate_parasitics -global_routing
  report_stage $stage
}

repair_round grt_repair 4000
check_antennas -report_file $report_dir/6_1_antennas.rpt

# A checkpoint for a restart of the steps below
write_db $::env(OUT_DIR)/6_1_grt_repair.odb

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
