# ----------------------------------------------------------------------------
# place.tcl : scan chains, repair, detailed placement, timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(OUT_DIR)/4_1_global.odb
read_timing_libraries
read_checked_sdc $::env(SDC_FUNC)
set_wire_estimates {{} 1.12}
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Static test nets
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set band  [expr {60 * $dbu}]

# Serpentine order over 60 um bands
proc serpentine_key {location} {
  global band
  lassign $location x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# scan_en and scan_mode are static in operation and reach every scan flop and
# SRAM enable, so each gets a plain buffer tree rather than timing repair:
# loads in serpentine order are grouped by eight under a buffer at their
# centre, level by level up to the port.
proc buffer_tree {net_name {prefix {}}} {
  if {$prefix eq ""} {
    set prefix $net_name
  }
  global block
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > 8} {
    set keyed {}
    foreach load $loads {
      lappend keyed [list {*}[serpentine_key [[$load getInst] getLocation]] $load]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      # instance and net get different names: a netlist reader rejects a
      # cell named like a wire
      set index "${level}_[expr {$first / 8}]"
      set buffer [odb::dbInst_create $block $master "${prefix}_buf_$index"]
      set branch [odb::dbNet_create $block "${prefix}_tree_$index"]
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign [[$load getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
}

buffer_tree scan_en
buffer_tree scan_mode
global_connect

# ============================================================================
# Port buffers at their pins
# ============================================================================

# Global placement pulls the port buffers toward their logic, up to 244 um
# from the pin in run 9, so the port's own wire carried the delay that the
# block's timing model leaves out. Each buffer goes back to its pin and is
# legalized with the rest below.
set core [$block getCoreArea]
set margin [expr {5 * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk lite_clk tck scan_en scan_mode}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  incr moved
}
puts "port buffers placed at their pins: $moved"

# ============================================================================
# Electrical repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# ============================================================================
# Scan chains
# ============================================================================

# Chains are stitched by location once the cells are legal. Each stays within
# one clock tree (clk or lite_clk behind their muxes), so no chain needs a
# lockup latch, and none starts or ends on a synchronizer. Stitching before
# repair_design made each of its net repairs recompute the whole design.
set chains 16

set domains {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
set flop_count 0
dict for {root flops} $domains {
  if {$root ni {clk lite_clk}} {
    error "scan flops on clock root $root"
  }
  incr flop_count [llength $flops]
}

# The scan ports are connected only here, after buffer_ports, so each gets
# its port buffer at the pin, as every other signal port has.
proc port_buffer {port direction inst_name net_name} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $inst_name]
  set inner [odb::dbNet_create $block $net_name]
  if {$direction eq "input"} {
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect [$port getNet]
  }
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set margin [expr {10 * $dbu}]
  set x [expr {min(max([$pin xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# Serpentine order, cut into chains of equal length
set chain 0
set lite_chains [expr {max(1, round($chains * [llength [dict get $domains lite_clk]] / double($flop_count)))}]
dict for {root flops} $domains {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}[serpentine_key [$flop getLocation]] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set count [expr {$root eq "lite_clk" ? $lite_chains : $chains - $lite_chains}]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set first 0} {$first < [llength $ordered]} {incr first $length} {
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    set previous [port_buffer [$block findBTerm "scan_in\[$chain\]"] input "scan_in_buffer_$chain" "scan_in_chain_$chain"]
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    # The scan output leaves its constant driver for an AND of the last Q
    # with scan_mode, so that it is 0 outside scan and the functional modes'
    # case analysis leaves no path to the pin.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    set net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $net
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm X] connect [port_buffer $port output "scan_out_buffer_$chain" "scan_out_gated_$chain"]
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    puts "scan chain $chain: $root, [llength $members] flops"
    incr chain
  }
}
if {$chain != $chains} {
  error "$chain scan chains stitched, $chains expected"
}

# The scan-out gates join the scan_mode port net, whose tree is regrown on
# top of the one built before repair so that no buffer drives more than eight
buffer_tree scan_mode scan_mode_top
global_connect

# Setup is repaired to a margin of 0.4 ns once the chains are in, so that the
# AXI4 port registers keep the 0.3 ns that their budgets need after the tree
# through legalization (a margin of 0.3 ns left 0.268 ns on run 10).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.4 -max_utilization 70 -max_iterations 3000
detailed_placement
check_placement -verbose

# ============================================================================
# Placed timing
# ============================================================================

estimate_parasitics -placement

set file [open $report_dir/4_place_timing.rpt w]
puts $file "worst setup slack ns  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "total negative ns     [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "worst hold slack ns   [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/4_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_dir/4_place_paths.rpt
report_checks -path_delay max -to [get_pins -quiet {s_axi_*/D s_axi_*/SCD}] -group_path_count 5 \
  -format end -digits 3 > $report_dir/4_place_axi.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_constraints
check_macros
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $::env(OUT_DIR)/4_place.odb
write_def $::env(OUT_DIR)/4_place.def
