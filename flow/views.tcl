# ----------------------------------------------------------------------------
# views.tcl : abstract and netlists of the final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set out_dir   $::env(OUT_DIR)
set views_dir $::env(VIEWS_DIR)

read_db $out_dir/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set top   [$block getName]

# ============================================================================
# Netlists
# ============================================================================

set physical {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp}
write_verilog -remove_cells $physical $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_phys.v

# ============================================================================
# Abstract
# ============================================================================

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect {x1 y1 x2 y2} {
  return "RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

set die [$block getDieArea]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# The fuse keep-out is the placement blockage that the floorplan drew in the
# die's north-east corner; the others keep cells from SRAM pin corners.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $die_x2 && [$box yMax] == $die_y2} {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 1} {
  error "expected one keep-out blockage, found [llength $keepout]"
}
set keepout [lindex $keepout 0]

# Clock ports from the design description
set handle [open design.json]
set clock_ports [regexp -all -inline {"port": "(\w+)", "period_ns"} [read $handle]]
close $handle
set clock_ports [lmap {match port} $clock_ports {set port}]

set lines {}
lappend lines "# $top.lef : abstract of $top, written by flow/views.tcl from the final database"
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "MACRO $top" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $top 0 0 ;"
lappend lines "  SIZE [microns $die_x2] BY [microns $die_y2] ;"

# Antenna areas of the cell pins, summed over each port's net, so that the
# chip's antenna check sees the gates and diffusion behind every pin
set handle [open $platform_dir/lef/sg13g2_stdcell.lef]
set antenna [dict create]
set master ""
set pin_name ""
while {[gets $handle line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> master]} continue
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} continue
  if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
    dict set antenna $master/$pin_name $kind $area
  }
}
close $handle

proc antenna_area {net kind} {
  global antenna
  set total 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $antenna $key $kind]} {
      set total [expr {$total + [dict get $antenna $key $kind]}]
    }
  }
  return $total
}

# Signal pins
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach bterm $bterms {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
  foreach {kind keyword} {GATE ANTENNAGATEAREA DIFF ANTENNADIFFAREA} {
    set area [antenna_area [$bterm getNet] $kind]
    if {$area > 0} {
      lappend lines [format "    %s %.4f ;" $keyword $area]
    }
  }
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    foreach box [$bpin getBoxes] {
      lappend lines "      LAYER [[$box getTechLayer] getName] ;"
      lappend lines "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    lappend lines "    END"
  }
  lappend lines "  END $name"
}

# Supply pins stand only at the taps, each as long as its strap is wide. The
# rest of the straps becomes obstruction, so that the chip grid joins the
# block at exactly the points that the IR analysis feeds.
set handle [open $out_dir/power_sources.toml]
set sources [read $handle]
close $handle

set supply_straps {}
set tap_pins {}
foreach net_name {VDD VSS} {
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set net [$block findNet $net_name]
  if {![regexp -line "^$net_name = (.*)$" $sources -> points]} {
    error "no taps of $net_name in power_sources.toml"
  }
  set points [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points]
  lappend lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;"
  foreach {match layer_name x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found $box
        }
      }
    }
    if {$found eq ""} {
      error "tap of $net_name at ([microns $x], [microns $y]) lies on no $layer_name strap"
    }
    set half [expr {([$found yMax] - [$found yMin]) / 2}]
    set pin [list [expr {$x - $half}] [$found yMin] [expr {$x + $half}] [$found yMax]]
    lappend tap_pins $layer_name $pin
    lappend lines "    PORT" "      LAYER $layer_name ;" "        [rect {*}$pin]" "    END"
  }
  lappend lines "  END $net_name"

  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in {TopMetal1 TopMetal2}} {
        lappend supply_straps $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The taps sit on horizontal TopMetal2 straps, so a strap is cut to the left
# and right of every tap pin on it
proc cut_around {strap pins} {
  set pieces [list $strap]
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    set kept {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$px1 >= $x2 || $px2 <= $x1 || $py1 >= $y2 || $py2 <= $y1} {
        lappend kept $piece
        continue
      }
      if {$x1 < $px1} {
        lappend kept [list $x1 $y1 $px1 $y2]
      }
      if {$px2 < $x2} {
        lappend kept [list $px2 $y1 $x2 $y2]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Obstructions: Metal1 to Metal5 over the whole block, the supply straps
# above, and the keep-out on every routing and cut layer
lappend lines "  OBS"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend lines "    LAYER $layer_name ;" "      [rect 0 0 $die_x2 $die_y2]"
}
foreach layer_name {TopMetal1 TopMetal2} {
  lappend lines "    LAYER $layer_name ;"
  set pins {}
  foreach {pin_layer pin} $tap_pins {
    if {$pin_layer eq $layer_name} {
      lappend pins $pin
    }
  }
  foreach {strap_layer strap} $supply_straps {
    if {$strap_layer ne $layer_name} continue
    foreach piece [cut_around $strap $pins] {
      lappend lines "      [rect {*}$piece]"
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend lines "    LAYER [$layer getName] ;" "      [rect {*}$keepout]"
}
lappend lines "  END" "END $top" "" "END LIBRARY"

set handle [open $views_dir/$top.lef w]
puts $handle [join $lines "\n"]
close $handle
puts "abstract: [llength $bterms] pins with supplies, [expr {[llength $tap_pins] / 2}] supply taps, keep-out [microns [lindex $keepout 0]] [microns [lindex $keepout 1]] [microns [lindex $keepout 2]] [microns [lindex $keepout 3]]"
