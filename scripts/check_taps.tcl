#!/bin/sh
# ----------------------------------------------------------------------------
# check_taps.tcl : supply taps against the sign-off sources
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CHECK_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

set taps_per_rail 5
set tap_layer     TopMetal2
set keepout_width  0.20
set keepout_height 0.25

proc fail {message} {
  puts "check_taps: FAIL $message"
  exit 1
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database [expr {[llength $arguments] > 0 ? [lindex $arguments 0] : "build/nvmc/6_final.odb"}]
set config   [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "signoff/nvmc.toml"}]
foreach path [list $database $config] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ============================================================================
# Sign-off sources
# ============================================================================

# One line per source: net, layer and a point or a box in um
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    table = tomllib.load(file)
for net, points in table.get("power", {}).get("sources", {}).items():
    for point in points:
        print(net, *point)
}
if {[catch {exec python3 -c $reader $config} listing]} {
  fail "cannot read \[power.sources\] of $config: $listing"
}
set sources [dict create]
foreach line [split $listing "\n"] {
  if {[llength $line] > 0} {
    dict lappend sources [lindex $line 0] [lrange $line 1 end]
  }
}

# ============================================================================
# Supply nets and their top straps
# ============================================================================

if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

set keepout [list \
  [expr {([$die xMax] - $keepout_width * [$die dx]) / double($dbu)}] \
  [expr {([$die yMax] - $keepout_height * [$die dy]) / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]]

set supplies {}
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  lappend supplies [$net getName]
  dict set straps [$net getName] {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $tap_layer} continue
      dict lappend straps [$net getName] [list \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
if {[llength $supplies] == 0} {
  fail "$database has no supply net"
}

# ============================================================================
# Each source
# ============================================================================

proc inside {inner outer} {
  lassign $inner x1 y1 x2 y2
  lassign $outer u1 v1 u2 v2
  return [expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}]
}

proc touches {inner outer} {
  lassign $inner x1 y1 x2 y2
  lassign $outer u1 v1 u2 v2
  return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

set faults {}
foreach net [dict keys $sources] {
  if {$net ni $supplies} {
    lappend faults "source net $net is no supply net of the layout"
  }
}

set closest inf
foreach net $supplies {
  set points [expr {[dict exists $sources $net] ? [dict get $sources $net] : {}}]
  if {[llength $points] != $taps_per_rail} {
    lappend faults "$net has [llength $points] sources, $taps_per_rail expected"
  }
  if {[llength [lsort -unique $points]] != [llength $points]} {
    lappend faults "$net repeats a source"
  }
  foreach point $points {
    set layer [lindex $point 0]
    set box [lrange $point 1 end]
    if {[llength $box] == 2} {
      lappend box {*}$box
    }
    if {$layer ne $tap_layer} {
      lappend faults "$net source $point is on $layer"
      continue
    }
    set on_strap 0
    foreach strap [dict get $straps $net] {
      if {[inside $box $strap]} {
        set on_strap 1
      }
    }
    if {!$on_strap} {
      lappend faults "$net source $point lies on no $tap_layer wire of $net"
    }
    if {[touches $box $keepout]} {
      lappend faults "$net source $point is over the fuse keep-out"
    }
    lassign $box x1 y1 x2 y2
    lassign $keepout k1 l1
    set distance [expr {hypot(max(0.0, $k1 - $x2), max(0.0, $l1 - $y2))}]
    set closest [expr {min($closest, $distance)}]
  }
}

set figures "[llength $supplies] supply nets, [llength [join [dict values $sources]]] sources in $config"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  fail "[llength $faults] tap faults, $figures"
}
puts "check_taps: PASS $taps_per_rail $tap_layer taps on each of $figures, nearest [format %.1f $closest] um from the fuse keep-out"
exit 0
