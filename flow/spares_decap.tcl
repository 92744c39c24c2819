# ----------------------------------------------------------------------------
# spares_decap.tcl : spare-cell groups and decap after placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

# The groups and the decap go in before the clock tree, so that the tree's
# legalization and the timing repair after it see the cells that they
# displace.
open_stage 4_place.odb
read_checked_sdc $::env(SDC_FUNC)
set_wire_estimates {slow 1.12 fast 0.88}
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

# Row boxes in um
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  lappend rows [list $x1 $y1 $x2 $y2]
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}

# Nearest point on any row
proc nearest_row_point {x y} {
  global rows
  set best inf
  set point {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    set px [expr {min(max($x, $x1 + 2.0), $x2 - 30.0)}]
    set py $y1
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $px $py]
    }
  }
  return [list $best $point]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Tie cells
# ============================================================================

# Synthesis leaves one tie cell per level for every unused reset pin, over
# 900 loads across the die. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 2 */sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 */sg13g2_tielo/L_LO

# ============================================================================
# Spare groups
# ============================================================================

# One group sits on the row nearest the centre of every square of the grid,
# so no row location is more than 100 um from a group. Each group holds a
# flop and gates for a metal-only change, with every input held by the
# group's own tie cells (at most eight loads each).
set pitch 120.0
set spare_gates {
  nand2 sg13g2_nand2_2  {A high B high}
  nor2  sg13g2_nor2_2   {A low B low}
  inv   sg13g2_inv_4    {A low}
  buf   sg13g2_buf_4    {A low}
  aoi21 sg13g2_a21oi_1  {A1 high A2 high B1 high}
  mux2  sg13g2_mux2_1   {A0 low A1 high S low}
}
set spare_flop {flop sg13g2_dfrbpq_1 {D low CLK low RESET_B high}}

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

set groups 0
set spare_count 0
set group_points {}
set fixed {}
set spare_cells {}

proc add_group {px py} {
  global block groups spare_count group_points spare_gates spare_flop fixed
  set prefix spare_$groups
  set ties {}
  foreach level {high low} tie_master {sg13g2_tiehi sg13g2_tielo} tie_pin {L_HI L_LO} {
    set tie [odb::dbInst_create $block [master $tie_master] ${prefix}_tie_$level]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$tie findITerm $tie_pin] connect $net
    lappend fixed $tie
    lappend ::spare_cells $tie
    place_at $tie $px $py
    dict set ties $level $net
  }

  set offset 4.0
  foreach {kind master_name inputs} [concat $spare_gates $spare_flop] {
    set inst [odb::dbInst_create $block [master $master_name] ${prefix}_$kind]
    foreach {pin level} $inputs {
      [$inst findITerm $pin] connect [dict get $ties $level]
    }
    # A dont_touch flop stops the tree builder, so only the gates are fixed
    if {$kind ne "flop"} {
      lappend fixed $inst
    }
    place_at $inst [expr {$px + $offset}] $py
    lappend ::spare_cells $inst
    set offset [expr {$offset + 3.0}]
    incr spare_count
  }
  lappend group_points [list [expr {$px + 12.0}] $py]
  incr groups
}

for {set y [expr {$core_y1 + $pitch / 2}]} {$y < $core_y2} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$core_x1 + $pitch / 2}]} {$x < $core_x2} {set x [expr {$x + $pitch}]} {
    lassign [nearest_row_point $x $y] distance point
    if {$distance <= $pitch / 2} {
      add_group {*}$point
    }
  }
}

# Row ends beside macros and the keep-out can still be out of reach, so a
# group is added at every row point that has none within 90 um.
foreach row [lmap {row skip1 skip2 skip3} $rows {set row}] {
  lassign $row x1 y1 x2 y2
  for {set x $x1} {$x <= $x2} {set x [expr {$x + 20.0}]} {
    set nearest inf
    foreach point $group_points {
      lassign $point gx gy
      set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y1))}]
    }
    if {$nearest > 90.0} {
      add_group [expr {min(max($x, $x1 + 2.0), $x2 - 30.0)}] $y1
    }
  }
}
puts "spares: $groups groups, $spare_count cells"

# ============================================================================
# Decap
# ============================================================================

# Decap cells are spread evenly along every row at a share of the
# standard-cell area, so that every 100 um square of rows holds some. The
# share is over the 8 % target because legalization drops none but the row
# ends lose a few.
set decap_share 0.10
set decap_master [master sg13g2_decap_8]
set decap_width [expr {[$decap_master getWidth] / double($dbu)}]
set decap_height [expr {[$decap_master getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [regexp {^sg13g2_(fill|decap)} [$cell getName]]} continue
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
}
set spacing [expr {$decap_width * $decap_height * $row_area / ($decap_share * $cell_area * $decap_height)}]

set decaps 0
set row_index 0
foreach row $rows {
  lassign $row x1 y1 x2 y2
  set start [expr {$x1 + fmod($row_index * 0.37 * $spacing, $spacing)}]
  for {set x $start} {$x + $decap_width < $x2} {set x [expr {$x + $spacing}]} {
    set inst [odb::dbInst_create $block $decap_master decap_$decaps]
    place_at $inst $x $y1
    incr decaps
  }
  incr row_index
}
puts "decap: $decaps cells every [format %.1f $spacing] um of row"

# Cells marked dont_touch are skipped by global_connect, so the spares are
# connected to the supplies first.
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# Later legalization split one group of run 8 across rows, so the spares
# keep their legal places from here on.
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Reports and checkpoint
# ============================================================================

estimate_parasitics -placement
report_stage spares
report_cells spares
set file [open $report_dir/4_2_spares_decap.rpt w]
puts $file "spare groups     $groups"
puts $file "spare cells      $spare_count"
puts $file "decap cells      $decaps"
puts $file "decap spacing um [format %.1f $spacing]"
close $file

write_db $::env(OUT_DIR)/4_2_spares_decap.odb
