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
