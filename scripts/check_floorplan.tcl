# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/nvmc/4_place.odb"}]
set sources  [expr {[info exists ::env(CHECK_SOURCES)] ? $::env(CHECK_SOURCES) : "build/nvmc/power_sources.toml"}]
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
set passed 0

proc expect {condition message} {
  global faults passed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
  } else {
    lappend faults $message
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization  0.52
set repair_allowance    [expr {1.08 * 1.015}]
set utilization_margin  0.03
set target_aspect       1.2
set keepout_width       0.20
set keepout_height      0.25
set single_channel      70.0
set facing_channel      100.0
set top_signal_layer    Metal5
set scan_chains         16

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set keepout [list [expr {round((1 - $keepout_width) * [$die xMax])}] \
  [expr {round((1 - $keepout_height) * [$die yMax])}] [$die xMax] [$die yMax]]
lassign $keepout keepout_x1 keepout_y1

expect {abs($die_width / $die_height - $target_aspect) < 0.01} \
  "outline [format %.1f $die_width] x [format %.1f $die_height] um is not 1.2:1"

set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set keepout_in_core [expr {[um [expr {[$core xMax] - max($keepout_x1, [$core xMin])}]] \
  * [um [expr {[$core yMax] - max($keepout_y1, [$core yMin])}]]}]
set plan_utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
set signoff_utilization [expr {($cell_area + $macro_area) / $core_area}]
set projected [expr {$plan_utilization * $repair_allowance}]

puts [format "utilization, plan definition     %.1f %%" [expr {100 * $plan_utilization}]]
puts [format "utilization, signoff figure      %.1f %%" [expr {100 * $signoff_utilization}]]
puts [format "projected with tree, repair, spares %.1f %%" [expr {100 * $projected}]]

expect {$projected <= $target_utilization + $utilization_margin && $projected >= $target_utilization - $utilization_margin} \
  [format "projected utilization %.1f %% is not within 3 points of 52 %%" [expr {100 * $projected}]]

# ============================================================================
# Fuse keep-out
# ============================================================================

foreach inst [$block getInsts] {
  expect {![overlaps [box_list [$inst getBBox]] $keepout]} "[$inst getName] lies in the keep-out"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      expect {![overlaps [box_list $box] $keepout]} "a strap of [$net getName] crosses the keep-out"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL"} {
      expect {![overlaps [box_list $box] $keepout]} "net [$net getName] is routed in the keep-out"
    }
  }
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_list $box] eq $keepout} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    expect {[$layer getName] in $blocked_layers} "keep-out has no routing blockage on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[box_list [$blockage getBBox]] eq $keepout} {
    set placement_blocked 1
  }
}
expect {$placement_blocked} "keep-out has no placement blockage"

# ============================================================================
# SRAMs
# ============================================================================

# Pins of these macros are on the bottom edge in R0 and on the top edge in MX
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected_macros [expr {6 + $::env(ENGINES)}]
expect {[llength $macros] == $expected_macros} "[llength $macros] SRAMs placed, $expected_macros expected"

proc pins_up {inst} {
  return [expr {[$inst getOrient] eq "MX"}]
}

foreach inst $macros {
  set name [$inst getName]
  expect {[$inst getOrient] in {R0 MX}} "$name is oriented [$inst getOrient]"
  set box [box_list [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  expect {$x1 >= [$core xMin] && $y1 >= [$core yMin] && $x2 <= [$core xMax] && $y2 <= [$core yMax]} \
    "$name lies outside the core"
  expect {$x2 <= [$die xMax] / 2 || $x1 >= [$die xMax] / 2} "$name stands in the central spine"

  # Distance from the pin edge to the next macro, keep-out or die edge
  set pin_up [pins_up $inst]
  set free [expr {$pin_up ? [$die yMax] - $y2 : $y1 - [$die yMin]}]
  set facing 0
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_list [$other getBBox]] u1 v1 u2 v2
    if {$u1 >= $x2 || $u2 <= $x1} continue
    expect {![overlaps $box [list $u1 $v1 $u2 $v2]]} "$name overlaps [$other getName]"
    if {$pin_up && $v1 >= $y2 && $v1 - $y2 < $free} {
      set free [expr {$v1 - $y2}]
      set facing [expr {![pins_up $other]}]
    }
    if {!$pin_up && $v2 <= $y1 && $y1 - $v2 < $free} {
      set free [expr {$y1 - $v2}]
      set facing [pins_up $other]
    }
  }
  if {$pin_up && $x2 > $keepout_x1 && $keepout_y1 - $y2 < $free} {
    set free [expr {$keepout_y1 - $y2}]
    set facing 0
  }
  set needed [expr {$facing ? $facing_channel : $single_channel}]
  expect {[um $free] >= $needed - 0.01} \
    [format "%s has %.1f um in front of its pins, %.0f needed" $name [um $free] $needed]
}

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
  }
  return none
}

set middle_x [expr {[$die xMax] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    bank0_* { expect {$side eq "bottom" && $x < $middle_x} "$name is not on the south edge, west half" }
    bank1_* { expect {$side eq "bottom" && $x >= $middle_x} "$name is not on the south edge, east half" }
    bank2_* -
    bank3_* { expect {$side eq "top" && $x < $keepout_x1} "$name is not on the north edge west of the keep-out" }
    s_axil_* -
    irq     { expect {$side eq "right"} "$name is not on the east edge" }
    s_axi_* { expect {$side eq "left"} "$name is not on the west edge" }
    default { expect {$side eq "right"} "$name is not on the east edge" }
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      expect {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} "$name is on $layer"
    }
  }

  # Pins on the west and east edges stand at channel mouths, never behind a macro
  if {$side in {left right}} {
    foreach inst $macros {
      lassign [box_list [$inst getBBox]] x1 y1 x2 y2
      set near [expr {$side eq "left" ? $x1 < $middle_x : $x2 > $middle_x}]
      expect {!$near || $y <= $y1 || $y >= $y2} "$name stands behind [$inst getName]"
    }
  }
}

# ============================================================================
# Routing layers
# ============================================================================

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
expect {[lsearch $layer_order $top_layer] >= 0 && [lsearch $layer_order $top_layer] <= [lsearch $layer_order $top_signal_layer]} \
  "signal routing reaches $top_layer, above $top_signal_layer"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    expect {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} "net [$net getName] is routed on $layer"
  }
}

# ============================================================================
# Scan
# ============================================================================

# Every flop is a scan flop but the TAP (clocked by tck) and the synchronizer
# stages: a first stage by name, a second stage as the flop that it feeds
proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set exempt {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set name [$inst getName]
  if {[clock_root $inst] eq "tck"} {
    dict set exempt $name 1
  } elseif {[string match *_sync.stage1_q* $name] || [string match *_reset_sync.*stage* $name]} {
    dict set exempt $name 1
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set exempt [[$iterm getInst] getName] 1
      }
    }
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    expect {![dict exists $exempt $name]} "$name is a synchronizer stage or TAP register with a scan input"
  } else {
    expect {[dict exists $exempt $name]} "$name is not a scan flop"
  }
}
puts "scan flops                       [llength $scan_flops]"

# Each chain runs from scan_in through SCD and Q to an AND with scan_mode
# that drives scan_out
proc reaches_port {net port_name} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return 1 }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The port buffers of scan_in and scan_out are stepped over
proc past_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength [$net getBTerms]] > 0 && [llength $loads] == 0} { return $net }
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} { return $net }
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

# The next flop's SCD on a net, or behind buffers that timing repair put on
# a flop's output (rebuffer and place buffers)
proc next_scan_flop {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set further {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set pending $further
  }
  return {}
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [past_buffers [$port getNet]]
  set length 0
  set end 0
  while {$length <= [llength $scan_flops]} {
    set next [next_scan_flop $net]
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] ne "sg13g2_and2_1" || [[$iterm getMTerm] getName] ne "A"} continue
        set out [past_buffers [[$gate findITerm X] getNet]]
        foreach bterm [$out getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]" && [reaches_port [[$gate findITerm B] getNet] scan_mode]} {
            set end 1
          }
        }
      }
      break
    }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  expect {$end && $length > 0} "scan chain $chain does not run from scan_in to scan_out through a gate on scan_mode"
  incr chained $length
}
expect {$chained == [llength $scan_flops]} "$chained of [llength $scan_flops] scan flops are on a chain"

# ============================================================================
# Supply taps
# ============================================================================

# The grid's taps equal the sources that sign-off feeds
proc source_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(VDD|VSS)\s*=\s*(.*)$} $line -> net points]} {
      lappend lines "$net [regsub -all {\s+} $points {}]"
    }
  }
  close $file
  return [lsort $lines]
}
set built [source_lines $sources]
expect {[llength $built] == 2} "$sources has no taps for VDD and VSS"
expect {$built eq [source_lines signoff/nvmc.toml]} "signoff/nvmc.toml power.sources differ from $sources"
foreach line $built {
  expect {[llength [regexp -all -inline {TopMetal2} $line]] == 5} "not five TopMetal2 taps: $line"
}

# ============================================================================
# Verdict
# ============================================================================

# A known miss names the start of a fault message and its reason. It is
# printed but does not fail the check, and a known miss that no longer
# occurs fails the check until its line is removed.
set known_path [file dirname [info script]]/check_floorplan.known
set known {}
if {[file exists $known_path]} {
  set file [open $known_path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^([^|]+?)\s*\|\s*(\S.*)$} $line -> prefix reason]} {
      lappend faults "unreadable line in $known_path: $line"
      continue
    }
    lappend known [list $prefix $reason]
  }
  close $file
}
set unlisted {}
set listed {}
foreach fault $faults {
  set match {}
  foreach entry $known {
    if {[string first [lindex $entry 0] $fault] == 0} {
      set match $entry
    }
  }
  if {$match eq ""} {
    lappend unlisted $fault
  } else {
    lappend listed "$fault ([lindex $match 1])"
  }
}
foreach entry $known {
  set found 0
  foreach fault $faults {
    if {[string first [lindex $entry 0] $fault] == 0} {
      set found 1
    }
  }
  if {!$found} {
    lappend unlisted "known miss '[lindex $entry 0]' no longer occurs: remove its line"
  }
}

foreach fault $listed {
  puts "  known miss: $fault"
}
if {[llength $unlisted]} {
  puts "check_floorplan: [llength $unlisted] faults"
  foreach fault [lrange $unlisted 0 49] {
    puts "  $fault"
  }
  puts "$passed passed, [llength $faults] failed, [llength $listed] of them known misses"
  exit 1
}
puts "$passed passed, [llength $faults] failed, [llength $listed] of them known misses"
