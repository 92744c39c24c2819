# ----------------------------------------------------------------------------
# cts.tcl : clock trees, tree balance and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 4_2_spares_decap.odb
read_checked_sdc $::env(SDC_FUNC)
set_wire_estimates {slow 1.12 fast 0.88}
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock network, walked from the clock port buffers through
# buffers, the clock muxes and the clock gates. A net that reaches any other
# input, a register or macro clock pin, is a leaf.
proc clock_nets {} {
  global block
  set found [dict create]
  set pending {}
  foreach port {clk lite_clk tck} {
    lappend pending [$block findNet ${port}_buffered]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found $net]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$iterm isInputSignal]} {
        set leaf 1
      }
    }
    dict set found $net $leaf
  }
  return $found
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

# ============================================================================
# Clock port buffers
# ============================================================================

# Each clock port drives one strong buffer beside its pin. Left to the
# port's own driver, the clk port of run 9 drove 1.2 mm of wire to the clock
# mux, which took 0.32 ns and reached the mux with 0.38 ns of slew.
foreach port {clk lite_clk tck} {
  set port_net [[$block findBTerm $port] getNet]
  set net [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$box xMin] - 30 * $dbu}] [$box yMin]]
  set buffer [new_buffer ${port}_port_buffer sg13g2_buf_16 $location]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
}

# ============================================================================
# Clock mux outputs and clock gates
# ============================================================================

# A clock mux (sg13g2_mux2_2) drives one sg13g2_buf_16 beside it, and the
# tree hangs on that buffer. Run 9's core mux drove both tree roots over
# 0.22 pF and reached them with 0.65 ns of slew.
foreach {mux_name root_name} {u_core_clock_mux.u_cell core_clock_root u_lite_clock_mux.u_cell lite_clock_root} {
  set mux [$block findInst $mux_name]
  set mux_net [[$mux findITerm X] getNet]
  set net [odb::dbNet_create $block ${root_name}_net]
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set buffer [new_buffer $root_name sg13g2_buf_16 [$mux getLocation]]
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm X] connect $net
}

# The clock gate has only a single-strength variant, so each gate is placed
# at the centre of the registers it drives, where the tree builder puts the
# root of the gated tree. Far from it, the decoder gate took 0.52 ns to
# drive its own output wire.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set x_min 1e12
  set y_min 1e12
  set x_max 0
  set y_max 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  $inst setLocation [expr {round(($x_min + $x_max) / 2)}] [expr {round(($y_min + $y_max) / 2)}]
}

set_placement_padding -global -left 1 -right 1

# Spare groups are fixed where their stage legalized them without padding,
# so their own padding is dropped or the placement check fails on them.
set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

# The clock muxes' tck inputs are left off the tck net while the tree is
# built. Taken as leaves of tck, they were balanced against the TAP tree by a
# chain of delay buffers (2 ns in scan shift), and the tck balance put more
# delay buffers inside the core tree, where they skewed clk as well.
set tck_net [$block findNet tck_buffered]
set mux_tck_pins {}
foreach mux_name {u_core_clock_mux.u_cell u_lite_clock_mux.u_cell} {
  set pin [[$block findInst $mux_name] findITerm A1]
  $pin disconnect
  lappend mux_tck_pins $pin
}

# Trunk stages are sg13g2_buf_16 at up to 250 um apart, so that the tree is
# a few strong stages deep instead of a chain of sg13g2_buf_8 every 100 um.
# Liberty allows a fanout of 8 on every net, the clock nets included, so the
# leaf clusters hold eight sinks at most.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

foreach pin $mux_tck_pins {
  $pin connect $tck_net
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Clock slew
# ============================================================================

# The tree builder wires a sink far from its cluster straight to a trunk
# buffer, and run 9 had 0.7 ns of slew at such a register and at the input
# of one leaf buffer. Where a clock net has register or macro pins over
# 100 ps, or tree cell inputs over 250 ps, at the slow corner, an
# sg13g2_buf_16 halfway between its driver and those loads takes them over.
# Tree cells get the wider limit because a split costs a stage of delay on
# that branch alone.
proc split_slow_nets {prefix} {
  global dbu
  set count 0
  dict for {net leaf} [clock_nets] {
    set driver {}
    set loads {}
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      set limit [expr {[$master isSequential] || [$master isBlock] ? 0.100 : 0.250}]
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin slew_max] <= $limit} continue
      lappend loads $pin
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    if {![llength $loads] || $driver eq ""} continue
    lassign [$driver getLocation] x y
    set location [list [expr {($x + $x_sum / [llength $loads]) / 2.0 / $dbu}] \
                       [expr {($y + $y_sum / [llength $loads]) / 2.0 / $dbu}]]
    set name ${prefix}_$count
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  return $count
}

# A split can leave the far half still too slow, so up to three rounds run
proc split_slow_rounds {prefix} {
  set count 0
  foreach round {1 2 3} {
    set split [split_slow_nets ${prefix}_$round]
    puts "clock slew: round $round, $split nets split"
    incr count $split
    if {!$split} break
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  return $count
}

set slew_buffers [split_slow_rounds clock_slew]

# ============================================================================
# SRAM clock lead
# ============================================================================

# The tree builder balanced each SRAM clock buffer to the register mean with
# a chain of 11 to 15 delay buffers (run 10), which left the SRAM clocks up
# to 0.35 ns after the mean at the slow corner. An SRAM holds its inputs for
# 0.85 ns after its clock there, so the late clock broke hold at 534 data
# pins once the global route lengthened the SRAM clock nets, while its read
# path (clock to A_DOUT to a register) is its tightest setup path and its
# address has over 1.8 ns to spare. Each SRAM clock buffer that arrives
# more than 0.1 ns after its target (sram_lead before the register mean) is
# therefore moved up the tree buffers that drive it by its excess. A move
# onto a long trunk net brings a slew split, which delays the SRAM again, so
# up to three rounds of moves and splits run. Tree buffers left without
# loads are removed.
set sram_lead 0.40

proc arrival_ns {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc sram_clock_buffers {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$buffer getName] drives no SRAM clock pin"
}

proc sram_clock_offsets {mean} {
  set offsets {}
  foreach buffer [sram_clock_buffers] {
    lappend offsets [expr {[arrival_ns [[sram_clock_pin $buffer] getName]] - $mean}]
  }
  return $offsets
}

proc remove_unloaded_tree_buffers {} {
  global block
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match delaybuf_* $name] && ![string match clkbuf_* $name] && ![string match *slew_* $name]} continue
      set out [[$inst findITerm X] getNet]
      set loaded 0
      if {$out ne "NULL" && $out ne ""} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {$loaded} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && $out ne ""} {
        odb::dbNet_destroy $out
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

set sram_before [sram_clock_offsets [mean_clock_arrival clk slow]]
set sram_moves 0
set sram_removed 0
foreach round {1 2 3} {
  set target_offset [expr {-$sram_lead}]
  set mean [mean_clock_arrival clk slow]
  set moved 0
  foreach buffer [sram_clock_buffers] {
    set name [$buffer getName]
    set excess [expr {[arrival_ns [[sram_clock_pin $buffer] getName]] - $mean - $target_offset}]
    if {$excess <= 0.1} continue
    set net [[$buffer findITerm A] getNet]
    set wanted [expr {[arrival_ns $name/A] - $excess}]
    set target $net
    while {1} {
      set driver [driver_of $target]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      if {[arrival_ns [$driver getName]/X] <= $wanted} break
      set target [[$driver findITerm A] getNet]
    }
    if {[$target getName] ne [$net getName]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $target
      incr moved
    }
  }
  if {!$moved} break
  incr sram_moves $moved
  incr sram_removed [remove_unloaded_tree_buffers]
  detailed_placement
  estimate_parasitics -placement
  incr slew_buffers [split_slow_rounds sram_slew_$round]
  set offsets [sram_clock_offsets [mean_clock_arrival clk slow]]
  puts [format "sram clock: round %d, %d buffers moved, offset %+.3f..%+.3f ns" $round $moved \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
set sram_after [sram_clock_offsets [mean_clock_arrival clk slow]]
puts [format "sram clock: %d moves, %d tree buffers removed, offset %+.3f..%+.3f ns before, %+.3f..%+.3f ns after" \
  $sram_moves $sram_removed \
  [tcl::mathfunc::min {*}$sram_before] [tcl::mathfunc::max {*}$sram_before] \
  [tcl::mathfunc::min {*}$sram_after] [tcl::mathfunc::max {*}$sram_after]]


# ============================================================================
# Port register branch
# ============================================================================

# The tree builder hung some leaves far from their trunk stage, and the slew
# splits on those long nets put the AXI4 read and north bank registers up
# to 0.67 ns after the mean at the slow corner, beyond sign-off's 0.5 ns
# window. Every ungated leaf that has a port register over 0.25 ns late is
# moved to a branch of its own from the core clock root, which is delayed
# at its base to meet the mean.
set ::clock_tree_built 1
set root_net [$block findNet core_clock_root_net]

# A leaf qualifies only if buffers alone lead from it to the core root, so
# that no clock gate or mux is bypassed
proc on_core_trunk {inst} {
  global root_net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq [$root_net getName]} {
      return 1
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

# Ungated leaves with a late port register
proc late_leaves {limit} {
  global port_registers
  lassign [::clock_arrival::measure clk] name arrivals means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set leaves [dict create]
  dict for {pin corners} $arrivals {
    if {![dict exists $corners slow]} continue
    if {![dict exists $port_registers [sta::get_full_name [$pin instance]]]} continue
    set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    if {$offset < $limit} continue
    set driver [driver_of [[lindex [sta::sta_to_db_pin $pin] 0] getNet]]
    if {$driver ne "" && [on_core_trunk $driver]} {
      dict set leaves $driver 1
    }
  }
  return [dict keys $leaves]
}

# Halves at the median across the longer side, down to eight pins a group
proc split_groups {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}

proc iterm_item {iterm} {
  global dbu
  lassign [pin_location $iterm] x y
  return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# One buffer ahead of the loads, returning its input
proc buffer_loads {name iterms location} {
  set loads [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net
  return [[driver_of [[lindex $iterms 0] getNet]] findITerm A]
}

estimate_parasitics -placement
set port_registers [port_register_names D]
set moved [late_leaves 0.25]
puts "port branch: [llength $moved] leaves moved"

if {[llength $moved]} {
  # Detach the leaves, then strip tree buffers left without loads
  set branch_net [odb::dbNet_create $block port_branch_net]
  set former_nets {}
  set branch_items {}
  foreach leaf $moved {
    set input [$leaf findITerm A]
    lappend former_nets [[$input getNet] getName]
    $input disconnect
    $input connect $branch_net
    lappend branch_items [iterm_item $input]
  }
  set removed 0
  foreach name [lsort -unique $former_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && $net ne "" && [$net getName] ne [$root_net getName]} {
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      if {$loaded} break
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  puts "port branch: $removed tree buffers removed"

  # Branch head at the centre of the leaves, fed from the core root
  set head [new_buffer port_branch_head sg13g2_buf_16 [lmap value [centre $branch_items] {expr {round($value * $dbu)}}]]
  [$head findITerm X] connect $branch_net
  [$head findITerm A] connect $root_net
  estimate_parasitics -placement

  # Clusters of eight, level by level, until the head drives eight at most
  set level 0
  while {[llength $branch_items] > 8} {
    set next_items {}
    set group 0
    foreach items [split_groups $branch_items] {
      set input [buffer_loads port_branch_${level}_$group [lmap item $items {lindex $item 0}] [centre $items]]
      lappend next_items [iterm_item $input]
      incr group
    }
    set branch_items $next_items
    incr level
  }
  puts "port branch: $level cluster levels"

  # Trunk back to the core root
  lassign [iterm_item [$head findITerm A]] - head_x head_y
  lassign [iterm_item [[driver_of $root_net] findITerm X]] - root_x root_y
  set length [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
  set stages [expr {int(ceil($length / 250.0)) - 1}]
  set input [$head findITerm A]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set location [list [expr {$head_x + ($root_x - $head_x) * $fraction}] [expr {$head_y + ($root_y - $head_y) * $fraction}]]
    set input [buffer_loads port_branch_trunk_$stage [list $input] $location]
  }
  set branch_base [$input getName]
  puts "port branch: [format %.0f $length] um from the root, $stages trunk stages"
  detailed_placement
  estimate_parasitics -placement
  incr slew_buffers [split_slow_rounds branch_slew]
}

# ============================================================================
# Tree balance
# ============================================================================

# lite_clk paths are timed synchronous to clk, and in scan shift the TAP
# registers are port registers of tck beside the chain ends on the core tree.
# Both trees are therefore delayed at their root, one buffer at a time,
# until their mean register arrival meets that of clk at the slow corner.
proc clock_gap {target_clock clock} {
  return [expr {[mean_clock_arrival $target_clock slow] - [mean_clock_arrival $clock slow]}]
}

# The branch's port registers are centred on the clk mean by their midrange
proc branch_gap {} {
  global port_registers moved
  lassign [::clock_arrival::measure clk] name arrivals means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set offsets {}
  dict for {pin corners} $arrivals {
    if {![dict exists $port_registers [sta::get_full_name [$pin instance]]]} continue
    set driver [driver_of [[lindex [sta::sta_to_db_pin $pin] 0] getNet]]
    if {$driver ni $moved} continue
    lappend offsets [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
  }
  puts [format "port branch: %d port registers from %+.3f to %+.3f ns" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return [expr {-([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
}

# Each buffer goes between the root's load pin and its net, beside the pin
proc delay_root {load_pin prefix gap_command} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pin_location [[ord::get_db_block] findITerm $load_pin]] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set added 0
  set step 0.1
  set gap [eval $gap_command]
  while {$gap >= 0.04 && $added < 60} {
    puts "balance $prefix: [format %.3f $gap] ns short"
    set batch [expr {max(1, int(0.8 * $gap / $step))}]
    for {set i 0} {$i < $batch} {incr i} {
      set name ${prefix}_delay_$added
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load_pin] -location $location \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
    estimate_parasitics -placement
    set previous $gap
    set gap [eval $gap_command]
    set step [expr {max(0.02, ($previous - $gap) / $batch)}]
  }
  puts "balance $prefix: [format %.3f $gap] ns short with $added buffers"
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

set branch_buffers 0
if {[llength $moved]} {
  set branch_buffers [delay_root $branch_base port_branch branch_gap]
}
set lite_buffers   [delay_root [lindex $lite_root 0] lite_clock {clock_gap clk lite_clk}]
set tap_buffers    [delay_root tap_clock_root/A tap_clock {clock_gap clk tck}]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Trunk wiring rule
# ============================================================================

# Trunk nets take double width and double spacing on Metal3 to Metal5, which
# halves their resistance and their coupling. A net that reaches a register
# or a macro clock pin is a leaf and keeps the default rule. So does a trunk
# net that spans under 150 um (delay chains and short stages), where the rule
# buys little: with all 634 non-leaf nets on the rule, run 11's first repair
# round at global route stopped with GRT-0183 (heap underflow in the maze
# route of a leaf net).
create_ndr -name clock_trunk \
  -width   {Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal3 0.42 Metal4 0.42 Metal5 0.42}

proc net_span_um {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                 ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# A net whose pins lie on both sides of an SRAM crosses it on Metal5, the
# only clock layer over the macros, and keeps the default rule there too.
# Run 17 gave the rule to 378 nets, 125 of them across an SRAM (run 16: 301
# and 88), and its first repair round at global route stopped with
# GRT-0183 on a clock net across PB1, after the router had dropped the rule
# of two nets across RQ0 and PB0 to relieve congestion.
set sram_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
proc crosses_sram {net} {
  global sram_boxes
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  foreach box $sram_boxes {
    set overlap_x [expr {$x1 < [$box xMax] && $x2 > [$box xMin]}]
    set overlap_y [expr {$y1 < [$box yMax] && $y2 > [$box yMin]}]
    if {($overlap_x && $y1 < [$box yMin] && $y2 > [$box yMax]) ||
        ($overlap_y && $x1 < [$box xMin] && $x2 > [$box xMax])} {
      return 1
    }
  }
  return 0
}

set trunk_nets 0
set short_nets 0
set crossing_nets 0
set leaf_nets 0
dict for {net leaf} [clock_nets] {
  if {$leaf} {
    incr leaf_nets
  } elseif {[net_span_um $net] < 150.0} {
    incr short_nets
  } elseif {[crosses_sram $net]} {
    incr crossing_nets
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock nets: $trunk_nets on the trunk rule; $short_nets short trunk nets, $crossing_nets trunk nets across an SRAM and $leaf_nets leaves on the default rule"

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
puts $file "port branch leaves           [llength $moved]"
puts $file "port branch delay buffers    $branch_buffers"
puts $file "lite_clk root delay buffers  $lite_buffers"
puts $file "tck root delay buffers       $tap_buffers"
puts $file "clock slew buffers           $slew_buffers"
puts $file "sram clock buffer moves      $sram_moves"
puts $file "clock nets on the trunk rule $trunk_nets (short trunk nets $short_nets, leaves $leaf_nets)"
puts $file "sram delay buffers removed   $sram_removed"
puts $file [format "sram clock offset before    %+.3f to %+.3f ns" [tcl::mathfunc::min {*}$sram_before] [tcl::mathfunc::max {*}$sram_before]]
set sram_final [sram_clock_offsets [mean_clock_arrival clk slow]]
puts $file [format "sram clock offset final     %+.3f to %+.3f ns" [tcl::mathfunc::min {*}$sram_final] [tcl::mathfunc::max {*}$sram_final]]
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
