#!/bin/sh
# ----------------------------------------------------------------------------
# check_decap.tcl : spread decap share and reach over the rows
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CHECK_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

set min_share    0.08
set square       100.0
set min_row_part 0.5
set row_prefix   ROWDECAP_

proc fail {message} {
  puts "check_decap: FAIL $message"
  exit 1
}

proc percent {value} {
  return [format %.2f [expr {100 * $value}]]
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
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  fail "$database has no core area"
}
if {[llength [$block getRows]] == 0} {
  fail "$database has no rows"
}

# ============================================================================
# Decap by origin
# ============================================================================

# The spare and decap stage spreads decap along the rows at a set share, and
# global route fills the free sites with decap under the ROWDECAP_ prefix.
# Only the spread decap is judged, because the row decap is removed wherever
# the ECO stage needs room and so holds no share by design.
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]
set columns  [expr {int(ceil([$core dx] / double($dbu) / $square))}]
set lines    [expr {int(ceil([$core dy] / double($dbu) / $square))}]

set cell_area 0.0
foreach kind {spread row} {
  set decap_area($kind)  0.0
  set decap_count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match sg13g2_decap_* $name]} {
    set kind [expr {[string match $row_prefix* [$inst getName]] ? "row" : "spread"}]
    set decap_area($kind) [expr {$decap_area($kind) + $area}]
    incr decap_count($kind)
    if {$kind eq "spread"} {
      set box [$inst getBBox]
      set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $origin_x) / $square)}]
      set line   [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $origin_y) / $square)}]
      set holds($column,$line) 1
    }
  } elseif {![string match sg13g2_fill_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  fail "$database has no standard cells"
}
if {$decap_count(spread) == 0} {
  fail "$database holds no spread decap ($decap_count(row) row decap cells, not judged)"
}

foreach kind {spread row} {
  set share($kind) [expr {$decap_area($kind) / $cell_area}]
}

set faults {}
if {$share(spread) < $min_share} {
  lappend faults "spread decap is [percent $share(spread)] % of the standard-cell area, [expr {100 * $min_share}] % required"
}

# ============================================================================
# Squares of rows
# ============================================================================

# Rows stop at the macros' halos and at the keep-out. A square whose row area
# is under half of its area within the core is mostly macro or keep-out, so it
# is counted apart and not judged.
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

set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set judged  0
set partial 0
set partial_held 0
set empty {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set key $column,$line
    if {![info exists rows_in($key)]} continue
    set width  [expr {min($core_width, ($column + 1) * $square) - $column * $square}]
    set height [expr {min($core_height, ($line + 1) * $square) - $line * $square}]
    if {$rows_in($key) < $min_row_part * $width * $height} {
      incr partial
      incr partial_held [info exists holds($key)]
      continue
    }
    incr judged
    if {![info exists holds($key)]} {
      lappend empty [format "(%.0f, %.0f)" [expr {$origin_x + $column * $square}] [expr {$origin_y + $line * $square}]]
    }
  }
}
if {$judged == 0} {
  fail "$database has no square of $square um that is mostly rows"
}
if {[llength $empty]} {
  lappend faults "[llength $empty] of $judged squares hold no spread decap, first at [join [lrange $empty 0 4] {, }]"
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_decap: row decap $decap_count(row) cells, [format %.0f $decap_area(row)] um2 = [percent $share(row)] % of the standard-cell area (information, not judged)"
set figures "spread decap $decap_count(spread) cells, [format %.0f $decap_area(spread)] um2 = [percent $share(spread)] % of [format %.0f $cell_area] um2, [expr {$judged - [llength $empty]}] of $judged squares of $square um hold spread decap ($partial partly rows, $partial_held of them with spread decap)"
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  fail "[llength $faults] decap faults, $figures"
}
puts "check_decap: PASS $figures"
exit 0
