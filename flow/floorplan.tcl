# ----------------------------------------------------------------------------
# floorplan.tcl : die, SRAM columns, pins, rows and scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_design_libraries
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(TOP)
read_checked_sdc $::env(SDC_FUNC)

# ABC buffers go before the area is measured
remove_buffers

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Die size
# ============================================================================

set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Utilization counts placed cells (spares in, fill and decap out) and macros
# over the core less the fuse keep-out. The synthesized area is grown for the
# scan flops, for sizing and buffering in placement, for the clock tree and
# timing repair, and for the spare groups.
set utilization    0.52
set aspect         1.2
set scan_growth    1.12
set place_growth   1.13
set repair_growth  1.08
set spare_growth   1.015
set final_area [expr {$cell_area * $scan_growth * $place_growth * $repair_growth * $spare_growth + $macro_area}]

set core_margin_x 10.08
set core_margin_y 11.34
set keepout_width  0.20
set keepout_height 0.25

proc free_core_area {height} {
  global aspect core_margin_x core_margin_y keepout_width keepout_height
  set width [expr {$height * $aspect}]
  set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
  set keepout [expr {($keepout_width * $width - $core_margin_x) * ($keepout_height * $height - $core_margin_y)}]
  return [expr {$core - $keepout}]
}

set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[free_core_area $middle] * $utilization < $final_area} {
    set low $middle
  } else {
    set high $middle
  }
}
set die_height $high

# SRAM columns
set sram_512x64 RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_256x64 RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_512x32 RM_IHPSG13_1P_512x32_c2_bm_bist

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $sram_512x64] page_width page_height
lassign [master_size $sram_256x64] queue_width queue_height
lassign [master_size $sram_512x32] log_width log_height

# Channels: 70 um under a single pin edge, 100 um between facing pin edges,
# and gaps without pins wide enough for the west and east pin mouths
set single_channel  70.0
set facing_channel 100.0
set column_margin   30.0
set log_gap          6.0
set upper_gap       45.0
set south_share    [expr {330.0 / 690.0}]
set min_south_band 250.0
set min_north_band 280.0
set min_spine      400.0

set column_width [expr {max($page_width, 2 * $log_width + $log_gap)}]
set stack_height [expr {2 * $queue_height + 2 * $page_height + $log_height \
  + 2 * $single_channel + $facing_channel + $upper_gap}]

set die_height [expr {max($die_height, $stack_height + $min_south_band + $min_north_band)}]
set die_width  [expr {max($die_height * $aspect, 2 * ($column_margin + $column_width) + $min_spine)}]
set die_height [expr {$die_width / $aspect}]

# Snap the die to the placement grid
set site_width  0.48
set site_height 3.78
set die_width  [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $site_height) * $site_height}]
set derived_die [list $die_width $die_height]

# A die fixed in the settings takes the place of the derived one, so that
# pins and supply taps stay put while the netlist changes
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
  lassign $::env(DIE_SIZE) die_width die_height
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# ============================================================================
# Tracks
# ============================================================================

# The platform's tracks miss the cell pin grid, so Metal1 to Metal5 take the
# cell pitches in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# Fuse keep-out
# ============================================================================

set keepout [list [expr {(1 - $keepout_width) * $die_width}] [expr {(1 - $keepout_height) * $die_height}] \
  $die_width $die_height]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

proc microns_to_dbu {values} {
  global dbu
  set result {}
  foreach value $values {
    lappend result [expr {round($value * $dbu)}]
  }
  return $result
}

odb::dbBlockage_create $block {*}[microns_to_dbu $keepout]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[microns_to_dbu $keepout]
  }
}

# ============================================================================
# SRAMs
# ============================================================================

# Instances are found by their generate slot: PB0..PB3, RQ0..RQ3, TL0 and
# TL1. With two engines the RQ1 and RQ3 slots are empty.
proc sram_in_slot {group index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match "${group}\\\[${index}\\\]*" [string map {\\ {}} $name]]} {
      return $name
    }
  }
  return {}
}
set pages  {}
set queues {}
foreach index {0 1 2 3} {
  lappend pages  [sram_in_slot g_pb $index]
  lappend queues [sram_in_slot g_rq $index]
}
set logs [list [sram_in_slot g_tl 0] [sram_in_slot g_tl 1]]

# Macro rows sit on the row grid, rounded up so that no channel shrinks
proc snap_up {y} {
  global site_height
  return [expr {ceil($y / $site_height - 1e-6) * $site_height}]
}

set south_band [expr {($die_height - $stack_height) * $south_share}]
set west_x     $column_margin
set east_x     [expr {$die_width - $column_margin - $page_width}]

# West column from the south: RQ0 pins down, PB0 pins up, half A channel,
# PB1 pins down, TL0 and TL1 pins down, RQ2 pins up
set queue0_y [snap_up $south_band]
set page0_y  [snap_up [expr {$queue0_y + $queue_height + $single_channel}]]
set page1_y  [snap_up [expr {$page0_y + $page_height + $facing_channel}]]
set log_y    [snap_up [expr {$page1_y + $page_height + $single_channel}]]
set queue2_y [snap_up [expr {$log_y + $log_height + $upper_gap}]]

set placements [list \
  [lindex $queues 0] $west_x $queue0_y R0 \
  [lindex $pages 0]  $west_x $page0_y  MX \
  [lindex $pages 1]  $west_x $page1_y  R0 \
  [lindex $logs 0]   $west_x $log_y    R0 \
  [lindex $logs 1]   [expr {$west_x + $log_width + $log_gap}] $log_y R0 \
  [lindex $queues 2] $west_x $queue2_y MX \
  [lindex $queues 1] $east_x $queue0_y R0 \
  [lindex $pages 2]  $east_x $page0_y  MX \
  [lindex $pages 3]  $east_x $page1_y  R0]

# RQ3 pins up with a single-pin channel below the keep-out. Without RQ1 and
# RQ3 the east column keeps PB2 and PB3 on the page-buffer corridor, and
# their slots are left to engine 0 in the south and to the control logic
# under the keep-out.
set east_top [expr {$keepout_y1 - 5.0}]
if {[lindex $queues 3] ne ""} {
  set queue3_y [expr {floor(($keepout_y1 - 90.0 - $queue_height) / $site_height) * $site_height}]
  if {$queue3_y < $page1_y + $page_height + $single_channel} {
    error "RQ3 does not fit between PB3 and the fuse keep-out"
  }
  lappend placements [lindex $queues 3] $east_x $queue3_y MX
  set east_top $queue3_y
}

# A macro sits on the placement grid so that the cut rows stay aligned
set placed 0
foreach {name x y orientation} $placements {
  if {$name eq ""} continue
  incr placed
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Rows stop 5 um short of every SRAM. The strips between a column and the
# core edge are dropped, because no TopMetal1 strap would feed their rails.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 80.0

# No cell goes beside an SRAM's pin edge where that edge ends in the core.
# Run 16's first route left 37 of its 41 markers within 12 um of the
# north-east corner of PB0, whose last data pins (x 811.6 um) meet the
# channel mouth there; after the ECO round 177 of 247 markers were in that
# square, and the other corners where a pin edge opens to the core (RQ2's
# north-east, PB2's north-west) held most of the rest. Each such corner gets
# a placement blockage of corner_clear um along the edge on both sides of the
# corner and corner_clear um out from it, so that the pins' wires can leave
# the corner before they meet cells. A corner within 50 um of the die edge or
# of another SRAM is left alone.
set corner_clear 24.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc macro_beside {x y others} {
  foreach other $others {
    lassign $other inst x1 y1 x2 y2
    if {$x > $x1 - 50.0 && $x < $x2 + 50.0 && $y > $y1 - 1.0 && $y < $y2 + 1.0} {
      return 1
    }
  }
  return 0
}
set corner_blockages 0
foreach entry $macro_boxes {
  lassign $entry inst x1 y1 x2 y2
  set others [lsearch -all -inline -not -index 0 $macro_boxes $inst]
  # Pins are on the bottom edge in R0 and on the top edge in MX
  if {[$inst getOrient] eq "MX"} {
    set edge_y $y2
    set out_y  [expr {$y2 + $corner_clear}]
  } else {
    set edge_y $y1
    set out_y  [expr {$y1 - $corner_clear}]
  }
  foreach corner_x [list $x1 $x2] {
    if {$corner_x < 50.0 || $corner_x > $die_width - 50.0} continue
    set outward [expr {$corner_x == $x1 ? -1.0 : 1.0}]
    if {[macro_beside [expr {$corner_x + $outward * 10.0}] $edge_y $others]} continue
    set box [list [expr {min($corner_x - $corner_clear, $corner_x + $corner_clear)}] [expr {min($edge_y, $out_y)}] \
      [expr {max($corner_x - $corner_clear, $corner_x + $corner_clear)}] [expr {max($edge_y, $out_y)}]]
    odb::dbBlockage_create $block {*}[microns_to_dbu $box]
    incr corner_blockages
    puts "corner blockage [$inst getName] $box"
  }
}
puts "corner blockages: $corner_blockages"

# Rows that reach into the keep-out end at its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y1 [expr {[$box yMin] / double($dbu)}]
  set row_x2 [expr {[$box xMax] / double($dbu)}]
  if {$row_y1 + $site_height > $keepout_y1 && $row_x2 > $keepout_x1} {
    set row_x1 [expr {[$box xMin] / double($dbu)}]
    set sites [expr {int(floor(($keepout_x1 - $row_x1) / $site_width))}]
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orientation HORIZONTAL \
        $sites [expr {round($site_width * $dbu)}]
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

# Pins are spread evenly over their span, on the routing tracks: Metal2 on the
# north and south edges, Metal3 on the west and east edges.
proc spread_pins {names edge low high} {
  global die_width die_height
  set low  [expr {$low + 2.0}]
  set high [expr {$high - 2.0}]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge in {bottom top}} {
      set x [expr {round($along / 0.48) * 0.48}]
      set y [expr {$edge eq "bottom" ? 0.36 : $die_height - 0.36}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.72}
    } else {
      set x [expr {$edge eq "left" ? 0.36 : $die_width - 0.36}]
      set y [expr {round($along / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.72 0.2}
    }
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# A bank's pins run slice by slice (16 mask and 16 read data bits, then the
# slice's current-limit and termination codes), with address and command in
# the middle, so an engine's bit slices line up with their pins.
proc bank_pin_order {bank} {
  set names {}
  for {set slice 0} {$slice < 11} {incr slice} {
    if {$slice == 6} {
      lappend names {*}[port_names "bank${bank}_addr* bank${bank}_cmd*"]
    }
    for {set bit [expr {16 * $slice}]} {$bit < 16 * $slice + 16} {incr bit} {
      lappend names "bank${bank}_mask\[$bit\]" "bank${bank}_rdata\[$bit\]"
    }
    for {set bit [expr {4 * $slice}]} {$bit < 4 * $slice + 4} {incr bit} {
      lappend names "bank${bank}_ilim\[$bit\]" "bank${bank}_wterm\[$bit\]"
    }
  }
  return $names
}

# Banks 0 and 1 on the south edge, bank 0 in the west half
set middle_x [expr {$die_width / 2}]
spread_pins [bank_pin_order 0] bottom $core_margin_x $middle_x
spread_pins [bank_pin_order 1] bottom $middle_x [expr {$die_width - $core_margin_x}]

# Banks 2 and 3 on the north edge, west of the keep-out
set north_middle [expr {$keepout_x1 / 2}]
spread_pins [bank_pin_order 2] top $core_margin_x $north_middle
spread_pins [bank_pin_order 3] top $north_middle [expr {$keepout_x1 - 5.0}]

# AXI4 on the west edge at the channel mouths: address and response channels
# between RQ0 and PB0, write data at the half A channel, read data between
# PB1 and TL0
spread_pins [port_names {s_axi_aw* s_axi_ar* s_axi_b*}] left \
  [expr {$queue0_y + $queue_height}] $page0_y
spread_pins [port_names {s_axi_w*}] left [expr {$page0_y + $page_height}] $page1_y
spread_pins [port_names {s_axi_r*}] left [expr {$page1_y + $page_height}] $log_y

# AXI4-Lite, TAP, clocks, resets and scan on the east edge at the mouths of
# the east column
spread_pins [port_names {s_axil_* irq}] right [expr {$page1_y + $page_height}] $east_top
spread_pins [port_names {clk rst_n lite_clk lite_rst_n tck trst_n tap_* scan_mode scan_en}] right \
  [expr {$page0_y + $page_height}] $page1_y
spread_pins [port_names {scan_in* scan_out*}] right [expr {$queue0_y + $queue_height}] $page0_y

# ============================================================================
# Scan flops
# ============================================================================

# Synchronizer stages and the TAP stay plain flops: a shifted value must
# never reach a synchronizer, and the TAP runs on tck in every mode. A first
# stage is found by name, its second stage as the flop that its output feeds.
proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set unscanned {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set name [$inst getName]
  if {[clock_root $inst] eq "tck"} {
    lappend unscanned $inst
  } elseif {[string match *_sync.stage1_q* $name] || [string match *_reset_sync.*stage* $name]} {
    lappend unscanned $inst
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend unscanned [$iterm getInst]
      }
    }
  }
}
set unscanned [lsort -unique $unscanned]
foreach inst $unscanned {
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $unscanned {
  $inst setDoNotTouch 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_macros

set file [open $::env(REPORT_DIR)/2_floorplan.rpt w]
puts $file "synthesized cells           $cell_count"
puts $file "synthesized cell area um2   [format %.0f $cell_area]"
puts $file "macro area um2              [format %.0f $macro_area]"
puts $file "projected final area um2    [format %.0f $final_area]"
puts $file "derived die um              [format {%.2f x %.2f} {*}$derived_die]"
puts $file "die um                      [format %.2f $die_width] x [format %.2f $die_height]"
puts $file "keep-out um                 [format {%.2f %.2f %.2f %.2f} {*}$keepout]"
puts $file "south band um               [format %.2f $south_band]"
puts $file "SRAMs placed                $placed"
puts $file "unscanned flops             [llength $unscanned]"
close $file

write_db $::env(OUT_DIR)/2_floorplan.odb
