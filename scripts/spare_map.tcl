#!/bin/sh
# ----------------------------------------------------------------------------
# spare_map.tcl : spare groups and tie nets of a database
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
MAP_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

proc fail {message} {
  puts "spare_map: FAIL $message"
  exit 1
}

set arguments [expr {[info exists ::env(MAP_ARGS)] ? $::env(MAP_ARGS) : ""}]
if {[llength $arguments] != 2} {
  fail "usage: spare_map.tcl DATABASE REPORT"
}
lassign $arguments database report
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Groups by name
# ============================================================================

# The spare stage names every cell of group N spare_N_KIND and its two tie
# nets spare_N_high and spare_N_low.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  fail "$database holds no spare cells"
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# A spare is free while its outputs drive nothing and every input sits on a
# tie net of its own group
proc spare_state {inst ties} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return used
      }
    } elseif {[$net getName] ni $ties} {
      return used
    }
  }
  return free
}

# ============================================================================
# Report
# ============================================================================

set faults {}
set lines {}
set cell_count 0
set used_count 0
foreach group [lsort -integer [dict keys $groups]] {
  set ties [list spare_${group}_high spare_${group}_low]
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  set cells {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]] {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set state tie
    } else {
      set state [spare_state $inst $ties]
      incr cell_count
      if {$state eq "used"} {
        incr used_count
      }
    }
    lappend cells [format "    %-22s %-18s %9s %9s  %s" [$inst getName] $master \
      [microns [$box xMin]] [microns [$box yMin]] $state]
  }

  lappend lines [format "group %-4d  box %s %s %s %s um" $group \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  lappend lines {*}$cells
  foreach tie $ties {
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
      lappend faults "group $group has no tie net $tie"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend lines [format "    tie net %-16s %2d loads  %s" $tie [llength $loads] [join [lsort $loads] " "]]
  }
  lappend lines ""
}

set file [open $report w]
puts $file "Spare cells of [file tail $database]"
puts $file ""
puts $file [format "%-24s %d" "groups" [dict size $groups]]
puts $file [format "%-24s %d" "spare cells" $cell_count]
puts $file [format "%-24s %d" "spare cells in use" $used_count]
puts $file ""
puts $file "A metal-only change takes a free cell, moves its inputs from the group's"
puts $file "tie nets to the new logic, and connects its output. Positions are the"
puts $file "lower-left corners of the cells in um."
puts $file ""
puts $file [join $lines "\n"]
close $file

if {[llength $faults]} {
  fail "[llength $faults] faults, first: [lindex $faults 0]"
}
puts "spare_map: PASS [dict size $groups] groups, $cell_count spare cells, $used_count in use, written to $report"
