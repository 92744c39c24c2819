# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed and filled database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_3_fill.odb
read_routed_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5

# Extraction here would drop the router's patches from the database that is
# written below, so the fill stage's parasitics are read instead.
read_spef $::env(OUT_DIR)/6_3_fill.spef
report_stage eco_before

set block [ord::get_db_block]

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
set open_ports [unbuffered_ports]
puts "eco: $open_ports signal ports without a buffer"

# ============================================================================
# Repair
# ============================================================================

# A clean database is passed on unchanged, so the stage can be rerun.
if {[violated] || $open_ports > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # The fill cells and the decap that filled the rows before routing are
  # removed, and the decap that the spare and decap stage spread (decap_*)
  # stays, so the share of every 100 um square is kept.
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match ROWDECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental

  # Sign-off wants a buffer at every port that switches, and the placed
  # netlist had none, so each port gets one beside its pin here.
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
  puts "eco: [llength $locked] unchanged cells locked for legalization"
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
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  detailed_route \
    -droute_end_iter 12 \
    -or_seed 7 \
    -output_drc $::env(REPORT_DIR)/6_4_eco_drc.rpt \
    -verbose 1

  check_placement -verbose
}

write_db $::env(OUT_DIR)/6_4_eco.odb
write_def $::env(OUT_DIR)/6_4_eco.def

extract_routed $::env(OUT_DIR)/6_4_eco.spef
report_stage eco
report_cells eco
