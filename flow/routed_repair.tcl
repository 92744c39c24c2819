# ----------------------------------------------------------------------------
# routed_repair.tcl : antenna and timing repair on a routed database, with
# one detailed route for both (sourced by antenna.tcl and eco.tcl)
# ----------------------------------------------------------------------------

proc violated {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} {
      return 1
    }
  }
  return 0
}

# Signal ports whose net reaches anything but one buffer or hold delay cell.
# Antenna diodes and tie cells (constant ports) are left out.
proc unbuffered_ports {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk lite_clk tck}} continue
    set masters {}
    foreach iterm [[$bterm getNet] getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_antennanp* $name]} {
        lappend masters $name
      }
    }
    if {[llength $masters] == 1 && [regexp {^sg13g2_(buf_|dlygate|tie)} [lindex $masters 0]]} continue
    incr count
  }
  return $count
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# One round of repair and routing. The parasitics of the routed database
# must be read before. Returns the number of nets routed again, or -1 when
# nothing needed repair and the database is unchanged.
proc routed_repair {label antennas end_iter drc_report} {
  set block [ord::get_db_block]
  set open_ports [unbuffered_ports]
  puts "$label: $antennas antenna violations, $open_ports signal ports without a buffer"
  if {$antennas == 0 && $open_ports == 0 && ![violated]} {
    puts "$label: nothing to repair"
    return -1
  }

  # The fill cells and the decap that filled the rows before routing give
  # way to diodes and buffers; the decap that the spare and decap stage
  # spread (decap_*) stays, so the share of every 100 um square is kept.
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match ROWDECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # Diodes go in first and read the routed wires; the router connects them
  # within the nets' existing guides, so their nets keep their wires.
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  }
  set before [placement_snapshot]

  global_route -start_incremental

  # Sign-off wants a buffer at every port that switches.
  if {$open_ports > 0} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  }
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin 0.02 -max_utilization 75 -max_iterations 3000
  repair_timing -hold -hold_margin 0.05 -max_utilization 75 -max_buffer_percent 5

  # Cells that the repair left where they were and as they were are locked
  # while the new and resized cells are legalized, so that only their nets
  # need routing again; they are placed again afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label: [llength $locked] unchanged cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The rows take decap again ahead of the router, which then keeps its
  # wires clear of the decap's Metal1.
  filler_placement -prefix ROWDECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  # Wires of every net on a new, moved or resized cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: [dict size $touched] nets to route again"
  global_route -end_incremental

  # With no diode and no net touched, the wires stand as they were.
  if {$antennas == 0 && [dict size $touched] == 0} {
    check_placement -verbose
    return 0
  }
  detailed_route \
    -droute_end_iter $end_iter \
    -or_seed 7 \
    -output_drc $drc_report \
    -verbose 1

  check_placement -verbose
  return [dict size $touched]
}
