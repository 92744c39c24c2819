# ----------------------------------------------------------------------------
# global_route.tcl : global route, incremental repair and antennas
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 5_2_spares_decap.odb
read_routed_constraints

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Global route
# ============================================================================

# The overflow sits in the channels between the SRAMs, where the collars and
# output registers meet the macro pins, while the die as a whole uses a third
# of its tracks. Reserves of 0.65, 0.5 and 0.15 (Metal2, Metal3, above) and
# of 0.3, 0.25 and 0.1 still overflowed after 30 rounds, so the reserve is
# kept small and Metal2, which carries the cell pins, keeps the most.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# About 60 overflows stay at the mouths of the half A channel, where the
# AXI4 write data pins enter, and at the east end of the west SRAM column.
# They are left to the detailed router.
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt

# ============================================================================
# Incremental repair
# ============================================================================

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -max_utilization 70
repair_timing -hold -hold_margin 0.06 -max_utilization 70 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage grt_repair

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/6_1_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_stage grt_final
report_cells grt

report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/6_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/6_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_1_grt_electrical.rpt

write_guides $::env(OUT_DIR)/6_1_grt.guide
write_db $::env(OUT_DIR)/6_1_grt.odb
