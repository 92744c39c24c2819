#!/bin/sh
# ----------------------------------------------------------------------------
# utilization.tcl : utilization by the specification and by sign-off
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CHECK_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

set keepout_width  0.20
set keepout_height 0.25

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database    [expr {[llength $arguments] > 0 ? [lindex $arguments 0] : "build/nvmc/6_final.odb"}]
set signoff_dir [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "build/signoff/nvmc"}]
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

# ============================================================================
# Cells by kind
# ============================================================================

# Each instance falls in the first kind that matches. Clock gates and clock
# muxes drive clock nets, so they count with the tree buffers. Nets are marked
# as clocks only by the clock-tree stage, so on a placed database the gates
# and muxes count as logic.
set kinds {logic buffers clock ties spares diodes taps spread_decap row_decap fill macros}
array set label {
  logic        "logic"
  buffers      "buffers and delay cells"
  clock        "clock tree, gates, muxes"
  ties         "tie cells"
  spares       "spare groups"
  diodes       "antenna diodes"
  taps         "well taps"
  spread_decap "decap, spread"
  row_decap    "decap, row fill"
  fill         "fill"
  macros       "SRAM macros"
}
foreach kind $kinds {
  set count($kind) 0
  set area($kind)  0.0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sg13g2_decap_* $name]} {
    set kind [expr {[string match ROWDECAP_* [$inst getName]] ? "row_decap" : "spread_decap"}]
  } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $name]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind diodes
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } elseif {[drives_clock $inst]} {
    set kind clock
  } elseif {[string match sg13g2_tie* $name]} {
    set kind ties
  } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
if {$count(logic) == 0} {
  fail "$database holds no logic cells"
}

# ============================================================================
# Two definitions
# ============================================================================

# Both count every placed cell but fill and decap, and the macros. The
# specification takes the core less the fuse keep-out, because no cell can
# stand there, and sign-off takes the whole core.
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
if {$core_area == 0.0} {
  fail "$database has no core area"
}
set keepout_x1 [expr {max(round((1 - $keepout_width) * [$die xMax]), [$core xMin])}]
set keepout_y1 [expr {max(round((1 - $keepout_height) * [$die yMax]), [$core yMin])}]
set keepout_area [expr {([$core xMax] - $keepout_x1) / double($dbu) * ([$core yMax] - $keepout_y1) / double($dbu)}]

set counted {logic buffers clock ties spares diodes taps macros}
set used_area 0.0
foreach kind $counted {
  set used_area [expr {$used_area + $area($kind)}]
}
set specification [expr {100 * $used_area / ($core_area - $keepout_area)}]
set signoff       [expr {100 * $used_area / $core_area}]

puts "utilization: $database"
puts [format "  %-26s %8s %13s  %s" "cells" "count" "area um2" "counted"]
foreach kind $kinds {
  set mark [expr {$kind in $counted ? "both" : "neither"}]
  puts [format "  %-26s %8d %13.0f  %s" $label($kind) $count($kind) $area($kind) $mark]
}
puts [format "  %-26s %8s %13.0f" "counted, both definitions" "" $used_area]
puts [format "  %-26s %8s %13.0f" "core" "" $core_area]
puts [format "  %-26s %8s %13.0f" "fuse keep-out in the core" "" $keepout_area]
puts [format "  %-16s %6.2f %%  cells and macros over the core less the keep-out" specification $specification]
puts [format "  %-16s %6.2f %%  the same cells over the whole core" sign-off $signoff]

# ============================================================================
# Sign-off's own figure
# ============================================================================

# Sign-off records the placement figures of the database that it judged,
# which need not be this one, so its input's digest is compared.
set report $signoff_dir/report.json
if {![file exists $signoff_dir/placement] || ![file exists $report]} {
  puts "  sign-off report: none in $signoff_dir"
  exit 0
}
set reader {
import json, sys
with open(sys.argv[1]) as file:
    report = json.load(file)
figures = report["checks"]["placement"]["figures"]
print("figure", figures["utilisation_pct"]["value"], figures["cell_area_um2"]["value"], figures["placed_cells"]["value"])
for path, digest in report["inputs"].items():
    if path.endswith(".odb"):
        print("database", path, digest)
}
if {[catch {exec python3 -c $reader $report} listing]} {
  fail "sign-off report $report has no placement figures: [lindex [split $listing \n] end]"
}
set judged {}
foreach line [split $listing \n] {
  switch [lindex $line 0] {
    figure   { lassign $line - reported reported_area reported_cells }
    database { lappend judged [lindex $line 1] [lindex $line 2] }
  }
}
set digest [lindex [exec sha256sum $database] 0]
set source "on no database"
foreach {path judged_digest} $judged {
  if {$judged_digest eq $digest} {
    set source "on this database ($path)"
    break
  }
  set source "on $path, not this database"
}
puts [format "  %-16s %6.2f %%  %d cells, %.0f um2 of cells, %s" "sign-off report" $reported $reported_cells $reported_area $source]
exit 0
