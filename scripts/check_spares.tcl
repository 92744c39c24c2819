#!/bin/sh
# ----------------------------------------------------------------------------
# check_spares.tcl : spare-cell share and reach
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CHECK_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

set min_share   0.015
set max_reach   100.0
set sample_step 10.0
set group_link  30.0

proc fail {message} {
  puts "check_spares: FAIL $message"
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
# Spare cells
# ============================================================================

# A spare drives nothing and every input is held by a tie cell or a supply.
# Fill and decap are no part of the netlist.
proc is_physical {master_name} {
  return [regexp {^sg13g2_(fill|decap)_} $master_name]
}

proc is_tied {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set netlist_count 0
set spares {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_physical $name]} continue
  incr netlist_count
  if {[$master isBlock] || [regexp {^sg13g2_(tie|antenna)} $name]} continue
  set has_output 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      set has_output 1
    }
  }
  if {!$has_output || ![drives_nothing $inst]} continue
  set untied 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tied [$iterm getNet]]} {
      set untied 1
    }
  }
  if {$untied} {
    lappend faults "[$inst getName] drives nothing but has an input that is not tied"
    continue
  }
  lappend spares $inst
}

# ============================================================================
# Groups
# ============================================================================

# Spares closer than the link distance form one group, which must hold at
# least one flop and one gate.
proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set count [llength $spares]
for {set i 0} {$i < $count} {incr i} {
  set parent($i) $i
  lassign [center [lindex $spares $i]] x y
  lappend bucket([expr {int($x / $group_link)}],[expr {int($y / $group_link)}]) $i
  set position($i) [list $x $y]
}

proc root {i} {
  global parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

for {set i 0} {$i < $count} {incr i} {
  lassign $position($i) x y
  set bx [expr {int($x / $group_link)}]
  set by [expr {int($y / $group_link)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bx + $dx}],[expr {$by + $dy}]
      if {![info exists bucket($key)]} continue
      foreach j $bucket($key) {
        lassign $position($j) u v
        if {hypot($u - $x, $v - $y) <= $group_link} {
          set parent([root $i]) [root $j]
        }
      }
    }
  }
}

set groups [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend groups [root $i] $i
}

set group_boxes {}
dict for {group members} $groups {
  set flops 0
  set gates 0
  set box {inf inf -inf -inf}
  foreach i $members {
    set inst [lindex $spares $i]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      incr flops
    } else {
      incr gates
    }
    set bbox [$inst getBBox]
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$bbox xMin] / double($dbu))}] [expr {min($y1, [$bbox yMin] / double($dbu))}] \
      [expr {max($x2, [$bbox xMax] / double($dbu))}] [expr {max($y2, [$bbox yMax] / double($dbu))}]]
  }
  if {$flops == 0 || $gates == 0} {
    lappend faults "spare group at ([format %.1f [lindex $box 0]], [format %.1f [lindex $box 1]]) has $flops flops and $gates gates"
    continue
  }
  lappend group_boxes $box
}

# ============================================================================
# Share and reach
# ============================================================================

set base_count [expr {$netlist_count - $count}]
set share [expr {$base_count > 0 ? $count / double($base_count) : 0.0}]
if {$share < $min_share} {
  lappend faults "spares are [format %.2f [expr {100 * $share}]] % of the netlist's instances, [expr {100 * $min_share}] % required"
}

proc distance_to {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {hypot(max(0.0, max($x1 - $x, $x - $x2)), max(0.0, max($y1 - $y, $y - $y2)))}]
}

# Groups are bucketed by the reach, so a group within reach of a point lies
# in the point's bucket or a neighbour.
foreach box $group_boxes {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {int($x1 / $max_reach)}]} {$bx <= int($x2 / $max_reach)} {incr bx} {
    for {set by [expr {int($y1 / $max_reach)}]} {$by <= int($y2 / $max_reach)} {incr by} {
      lappend reach_bucket($bx,$by) $box
    }
  }
}

set core [$block getCoreArea]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]
set samples 0
set far 0
set worst 0.0
set worst_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  for {set j [expr {int(ceil(($y1 - $origin_y) / $sample_step))}]} {$origin_y + $j * $sample_step < $y2} {incr j} {
    set y [expr {$origin_y + $j * $sample_step}]
    for {set i [expr {int(ceil(($x1 - $origin_x) / $sample_step))}]} {$origin_x + $i * $sample_step <= $x2} {incr i} {
      set x [expr {$origin_x + $i * $sample_step}]
      incr samples
      set nearest inf
      set bx [expr {int($x / $max_reach)}]
      set by [expr {int($y / $max_reach)}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {![info exists reach_bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} continue
          foreach group $reach_bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
            set nearest [expr {min($nearest, [distance_to $x $y $group])}]
          }
        }
      }
      if {$nearest > $max_reach} {
        incr far
        if {$far <= 5000} {
          foreach group $group_boxes {
            set nearest [expr {min($nearest, [distance_to $x $y $group])}]
          }
        }
      }
      if {$nearest > $worst && $nearest < inf} {
        set worst $nearest
        set worst_point [format "(%.1f, %.1f)" $x $y]
      }
    }
  }
}
if {$samples == 0} {
  fail "$database has no rows"
}
set reach [expr {[llength $group_boxes] ? "[format %.1f $worst] um" : "no group"}]
if {$far > 0} {
  lappend faults "$far of $samples row points have no spare group within $max_reach um, the farthest at $worst_point ($reach)"
}

set figures "[llength $group_boxes] groups, $count spares = [format %.2f [expr {100 * $share}]] % of $base_count instances, farthest row point $reach from a group ($samples points)"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  fail "[llength $faults] spare faults, $figures"
}
puts "check_spares: PASS $figures"
exit 0
