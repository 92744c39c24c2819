# ----------------------------------------------------------------------------
# guide_map.tcl : global-route guide demand per layer and region
# ----------------------------------------------------------------------------
#
# openroad -exit runs/guide_map.tcl with DATABASE (a globally routed .odb)
# and optional BIN_UM (default 100) in the environment. Prints, per signal
# layer, the guide length per bin as a share of the bin's track length, and
# the pin count per bin, for comparison with router markers.

set database $::env(DATABASE)
set bin_um [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 100.0}]
if {![file exists $database]} {
  error "guide_map: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {round($bin_um * $dbu)}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($bin)))}]
set rows [expr {int(ceil([$die yMax] / double($bin)))}]

# ============================================================================
# Guide length per bin
# ============================================================================

# A guide box is one gcell wide across its direction, so its length along
# the layer's direction counts one track's worth of demand per gcell.
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    incr guides
    if {$horizontal} {
      set y [expr {($y1 + $y2) / 2}]
      for {set x $x1} {$x < $x2} {set x [expr {min($x2, ($x / $bin + 1) * $bin)}]} {
        set step [expr {min($x2, ($x / $bin + 1) * $bin) - $x}]
        dict incr demand "$layer [expr {$x / $bin}] [expr {$y / $bin}]" $step
      }
    } else {
      set x [expr {($x1 + $x2) / 2}]
      for {set y $y1} {$y < $y2} {set y [expr {min($y2, ($y / $bin + 1) * $bin)}]} {
        set step [expr {min($y2, ($y / $bin + 1) * $bin) - $y}]
        dict incr demand "$layer [expr {$x / $bin}] [expr {$y / $bin}]" $step
      }
    }
  }
}
if {$guides == 0} {
  error "guide_map: $database holds no guides"
}

# ============================================================================
# Pins per bin
# ============================================================================

set pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  dict incr pins "[expr {$x / $bin}] [expr {$y / $bin}]" $count
}

# ============================================================================
# Report
# ============================================================================

foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set capacity [expr {double($bin) / $pitch * $bin}]
  puts "$layer guide length per bin as % of its track length, rows from north, bins of $bin_um um"
  for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line [format "%5d " [expr {int($y * $bin_um)}]]
    for {set x 0} {$x < $columns} {incr x} {
      set length [expr {[dict exists $demand "$layer $x $y"] ? [dict get $demand "$layer $x $y"] : 0}]
      append line [format "%4.0f" [expr {100.0 * $length / $capacity}]]
    }
    puts $line
  }
}
puts "signal pins per bin, rows from north"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line [format "%5d " [expr {int($y * $bin_um)}]]
  for {set x 0} {$x < $columns} {incr x} {
    append line [format "%5d" [expr {[dict exists $pins "$x $y"] ? [dict get $pins "$x $y"] : 0}]]
  }
  puts $line
}
