# ----------------------------------------------------------------------------
# pdn.tcl : power grid and supply taps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(OUT_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Metal1 rails are fed through stacked vias from TopMetal1, which leaves
# Metal2 to Metal5 to the signals between the straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0  -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4, so
# Metal5 straps cross them over each macro and join TopMetal1 above. The
# straps are kept narrow because Metal5 is the only layer that carries
# signals across the SRAM columns.
define_pdn_grid -name sram -macro -cells $srams -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Via stacks out of the SRAM channel mouths
# ============================================================================

# The core grid feeds every rail from each TopMetal1 strap through a stack
# of vias from Metal1 to TopMetal1, 4.8 um wide, one every 7.56 um up the
# strap. Where a strap stands just outside the east or west edge of an SRAM,
# near one of its corners, the nets that turn round the corner pass between
# the macro and a column of stacks that closes Metal2 to Metal5 every
# 7.56 um. In run 18's first route the VDD strap 6.2 um east of PB0 held 57
# of the 76 markers left after eleven passes, beside PB0's pin edge, and in
# run 19's 164 of 169 markers after eight passes stood against the VDD
# strap 12 um west of PB3, at its north corner, which carries no pins
# (runs/run18.rst, runs/run19.rst). The stacks within corner_reach_x um
# outside such an edge and corner_reach_y um of either corner's height are
# removed; their rails stay fed from the next straps along them, which
# check_power_grid below confirms.
set corner_reach_x 30.0
set corner_reach_y 40.0

proc remove_corner_stacks {reach_x reach_y} {
  global block dbu
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set windows {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
      [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    foreach edge_y [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] {
      if {$x1 > 50.0} {
        lappend windows [list [expr {$x1 - $reach_x}] [expr {$edge_y - $reach_y}] $x1 [expr {$edge_y + $reach_y}]]
      }
      if {$x2 < $die_width - 50.0} {
        lappend windows [list $x2 [expr {$edge_y - $reach_y}] [expr {$x2 + $reach_x}] [expr {$edge_y + $reach_y}]]
      }
    }
  }
  set removed 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getBlockVia]
          }
          # The stack's cuts below TopMetal1 (via1_2 to via5_6)
          if {![regexp {^via[1-5]_} [$via getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne "Metal5" || [$box getDX] > 6 * $dbu} {
          # The stack's Metal5 landing, not an SRAM strap
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        # The SRAM grid's own vias, over a macro and its 2 um halo, stay
        set over_macro 0
        foreach macro $macros {
          lassign $macro mx1 my1 mx2 my2
          if {$x >= $mx1 && $x <= $mx2 && $y >= $my1 && $y <= $my2} {
            set over_macro 1
            break
          }
        }
        if {$over_macro} continue
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2
          if {$x >= $wx1 && $x <= $wx2 && $y >= $wy1 && $y <= $wy2} {
            lappend doomed $box
            break
          }
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "corner stacks: [llength $windows] windows beside SRAM corners, $removed via and landing shapes removed"
  if {[llength $windows] == 0 || $removed == 0} {
    error "corner stacks: nothing found to remove"
  }
}
remove_corner_stacks $corner_reach_x $corner_reach_y

# ============================================================================
# Supply taps
# ============================================================================

# Each rail is fed at five TopMetal2 points of the chip grid, spread over the
# die outside the fuse keep-out. Each point sits on the nearest strap of its
# net, and sign-off feeds the grid at exactly these points.
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set tap_fractions {
  0.15 0.15
  0.70 0.15
  0.45 0.50
  0.15 0.85
  0.60 0.85
}

set lines {{[power.sources]}}
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set points {}
  foreach {x_fraction y_fraction} $tap_fractions {
    set x [expr {round($x_fraction * $die_width * $dbu)}]
    set y [expr {round($y_fraction * $die_height * $dbu)}]
    set best {}
    set best_distance inf
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x < $x1 || $x > $x2} continue
      set distance [expr {abs(($y1 + $y2) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x [expr {($y1 + $y2) / 2}]]
      }
    }
    if {$best eq ""} {
      error "no TopMetal2 strap of $net_name near tap ($x_fraction, $y_fraction)"
    }
    lassign $best x y
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lappend lines "$net_name = \[[join $points {, }]\]"
}

# The block is printed ready to paste into signoff/nvmc.toml, whose taps the
# floorplan check compares with this file.
set file [open $::env(OUT_DIR)/power_sources.toml w]
puts $file [join $lines "\n"]
close $file
puts "supply taps for signoff/nvmc.toml:\n[join $lines "\n"]"

# ============================================================================
# Checks and checkpoint
# ============================================================================

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db $::env(OUT_DIR)/3_pdn.odb
