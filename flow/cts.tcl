# ----------------------------------------------------------------------------
# cts.tcl : clock trees, tree balance and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 4_2_spares_decap.odb
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)

proc new_buffer {name master_name location} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, which reached the SRAMs
# earlier than the registers. Each SRAM clock pin is driven instead by a
# buffer beside it, and the tree builder takes that buffer's input as one
# more leaf of the register tree.
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set clock_net [$pin getNet]
  set buffer [new_buffer sram_clock_buffer_$index sg13g2_buf_4 [pin_location $pin]]
  set net [odb::dbNet_create $block sram_clock_$index]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $clock_net
  incr index
}

# ============================================================================
# TAP clock root
# ============================================================================

# The TAP registers hang on a net of their own behind one buffer, so that a
# delay can be put ahead of their tree without touching the clock muxes.
set tck_net [[$block findBTerm tck] getNet]
set tap_net [odb::dbNet_create $block tap_clock]
set x_sum 0
set y_sum 0
set loads 0
foreach iterm [$tck_net getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [[$iterm getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
  incr loads
  $iterm disconnect
  $iterm connect $tap_net
}
set tap_root [new_buffer tap_clock_root sg13g2_buf_8 [list [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]]]
[$tap_root findITerm X] connect $tap_net
[$tap_root findITerm A] connect $tck_net

set_placement_padding -global -left 1 -right 1

# Spare groups are fixed where their stage legalized them without padding,
# so their own padding is dropped or the placement check fails on them.
set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

# Liberty allows a fanout of 8 on every net, the clock nets included, so the
# leaf clusters hold eight sinks at most.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# The tree builder balances the clock muxes' tck inputs, which it sees as
# leaves, against the TAP tree and puts a chain of delay buffers ahead of
# them. In scan shift that chain added 2 ns to every core register, so the
# muxes are taken back to the tck port and the chain is removed.
set tck_net [[$block findBTerm tck] getNet]
set chain {}
foreach mux_name {u_core_clock_mux.u_cell u_lite_clock_mux.u_cell} {
  set pin [[$block findInst $mux_name] findITerm A1]
  set net [$pin getNet]
  while {$net ne $tck_net} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "$mux_name/A1 is not reached from tck through buffers"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $tck_net
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set remaining {}
  foreach inst [lsort -unique $chain] {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend remaining $inst
    }
  }
  set chain $remaining
}
puts "tck: $removed buffers removed ahead of the clock muxes"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Tree balance
# ============================================================================

# lite_clk paths are timed synchronous to clk, and in scan shift the TAP
# registers are port registers of tck beside the chain ends on the core tree.
# Both trees are therefore delayed at their root, one buffer at a time,
# until their mean register arrival meets that of clk at the slow corner.
set ::clock_tree_built 1

proc mean_arrival {clock} {
  return [mean_clock_arrival $clock slow]
}

# Each buffer goes between the root's load pin and its net, beside the pin
proc delay_root {load_pin prefix target_clock clock} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pin_location [[ord::get_db_block] findITerm $load_pin]] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set target [mean_arrival $target_clock]
  set added 0
  set step 0.1
  set gap [expr {$target - [mean_arrival $clock]}]
  while {$gap >= 0.04 && $added < 60} {
    puts "balance $clock: [format %.3f $gap] ns short of $target_clock"
    set batch [expr {max(1, int(0.8 * $gap / $step))}]
    for {set i 0} {$i < $batch} {incr i} {
      set name ${prefix}_delay_$added
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load_pin] -location $location \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
    estimate_parasitics -placement
    set previous $gap
    set gap [expr {$target - [mean_arrival $clock]}]
    set step [expr {max(0.02, ($previous - $gap) / $batch)}]
  }
  puts "balance $clock: [format %.3f $gap] ns short of $target_clock with $added buffers"
  return $added
}

# The lite_clk mux drives the root buffer of its tree
set lite_root {}
foreach iterm [[$block findNet lite_clk_root] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend lite_root [$iterm getName]
  }
}
if {[llength $lite_root] != 1} {
  error "lite_clk mux drives [llength $lite_root] pins, one tree root expected"
}

set lite_buffers [delay_root [lindex $lite_root 0] lite_clock clk lite_clk]
set tap_buffers  [delay_root tap_clock_root/A tap_clock clk tck]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

read_checked_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_stage cts_tree

repair_timing -setup -setup_margin 0.05 -max_utilization 70
repair_timing -hold -hold_margin 0.08 -max_utilization 70 -max_buffer_percent 20

# Hold buffers on the port inputs slow some setup paths again
repair_timing -setup -setup_margin 0.05 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage cts

# ============================================================================
# Reports and checkpoint
# ============================================================================

set file [open $report_dir/5_1_cts_balance.rpt w]
puts $file "lite_clk root delay buffers  $lite_buffers"
puts $file "tck root delay buffers       $tap_buffers"
foreach clock {clk lite_clk tck} {
  foreach corner {slow fast} {
    puts $file [format "mean arrival %-9s %-5s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $file
report_clock_skew > $report_dir/5_1_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/5_1_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/5_1_cts_paths.rpt
report_cells cts

write_db $::env(OUT_DIR)/5_1_cts.odb
