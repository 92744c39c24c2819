#!/bin/sh
# ----------------------------------------------------------------------------
# check_decap.tcl : decap share and spread over the rows
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CHECK_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

set min_share    0.08
set square       100.0
set min_row_part 0.5

proc fail {message} {
  puts "check_decap: FAIL $message"
  exit 1
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database [expr {[llength $arguments] > 0 ? [lindex $arguments 0] : "build/nvmc/6_final.odb"}]
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Share of standard-cell area
# ============================================================================

# Standard-cell area counts placed cells without fill and decap, as the
# utilization of the floorplan does.
set core [$block getCoreArea]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]
set columns  [expr {int(ceil(([$core xMax] - [$core xMin]) / double($dbu) / $square))}]
set lines    [expr {int(ceil(([$core yMax] - [$core yMin]) / double($dbu) / $square))}]

set cell_area  0.0
set decap_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + $area}]
    incr decap_count
    set box [$inst getBBox]
    set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $origin_x) / $square)}]
    set line   [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $origin_y) / $square)}]
    set holds($column,$line) 1
  } elseif {![string match sg13g2_fill_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  fail "$database has no standard cells"
}
set share [expr {$decap_area / $cell_area}]

set faults {}
if {$share < $min_share} {
  lappend faults "decap is [format %.2f [expr {100 * $share}]] % of the standard-cell area, [expr {100 * $min_share}] % required"
}

# ============================================================================
# Squares of rows
# ============================================================================

# Rows stop at the macros' halos and at the keep-out, so a square whose row
# area is under half of its area within the core is mostly macro or keep-out
# and is not judged.
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $origin_x}]
  set y1 [expr {[$box yMin] / double($dbu) - $origin_y}]
  set x2 [expr {[$box xMax] / double($dbu) - $origin_x}]
  set y2 [expr {[$box yMax] / double($dbu) - $origin_y}]
  for {set column [expr {int($x1 / $square)}]} {$column * $square < $x2} {incr column} {
    for {set line [expr {int($y1 / $square)}]} {$line * $square < $y2} {incr line} {
      set width  [expr {min($x2, ($column + 1) * $square) - max($x1, $column * $square)}]
      set height [expr {min($y2, ($line + 1) * $square) - max($y1, $line * $square)}]
      if {$width <= 0 || $height <= 0} continue
      set key $column,$line
      set rows_in($key) [expr {([info exists rows_in($key)] ? $rows_in($key) : 0.0) + $width * $height}]
    }
  }
}

set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set judged 0
set skipped 0
set empty {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set width  [expr {min($core_width, ($column + 1) * $square) - $column * $square}]
    set height [expr {min($core_height, ($line + 1) * $square) - $line * $square}]
    set rows_area [expr {[info exists rows_in($column,$line)] ? $rows_in($column,$line) : 0.0}]
    if {$rows_area < $min_row_part * $width * $height} {
      incr skipped
      continue
    }
    incr judged
    if {![info exists holds($column,$line)]} {
      lappend empty [format "(%.0f, %.0f)" [expr {$origin_x + $column * $square}] [expr {$origin_y + $line * $square}]]
    }
  }
}
if {[llength $empty]} {
  lappend faults "[llength $empty] of $judged squares hold no decap, first at [join [lrange $empty 0 4] {, }]"
}

set figures "$decap_count decap cells, [format %.0f $decap_area] um2 = [format %.2f [expr {100 * $share}]] % of [format %.0f $cell_area] um2, [expr {$judged - [llength $empty]}] of $judged squares of $square um hold decap ($skipped mostly macro or keep-out)"
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  fail "[llength $faults] decap faults, $figures"
}
puts "check_decap: PASS $figures"
exit 0
