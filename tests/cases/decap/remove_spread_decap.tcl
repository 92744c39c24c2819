#!/bin/sh
# ----------------------------------------------------------------------------
# remove_spread_decap.tcl : database with spread decap taken out
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CASE_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

# Arguments: input, output, share of the spread decap to remove (1 = all),
# and optionally a box in um (x1 y1 x2 y2) that limits the removal
set arguments $::env(CASE_ARGS)
if {[llength $arguments] ni {3 7}} {
  puts "usage: remove_spread_decap.tcl INPUT.odb OUTPUT.odb SHARE \[X1 Y1 X2 Y2\]"
  exit 1
}
lassign $arguments input output share x1 y1 x2 y2
read_db $input
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {$x1 eq ""} {
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x1 y1 x2 y2
} else {
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
}

# Every cell is taken out at a share of 1, every other one at 0.5
set removed 0
set seen 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
  if {[string match ROWDECAP_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
  incr seen
  if {floor($seen * $share) > floor(($seen - 1) * $share)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "remove_spread_decap: $removed of $seen spread decap cells removed"
write_db $output
