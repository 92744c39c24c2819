# ----------------------------------------------------------------------------
# routed_repair.tcl : one round of repair on a routed database
# ----------------------------------------------------------------------------

proc violated {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} {
      return 1
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Signal ports whose net reaches anything but one buffer or hold delay cell.
# Antenna diodes are left out, and so are constant ports (a tie cell), whose
# net never switches, and the scan_en and scan_mode ports, which drive their
# own buffer trees. The placement stage buffers every other port, so a port
# counted here is reported, not repaired: buffer_ports would buffer every
# port a second time.
proc unbuffered_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk lite_clk tck scan_en scan_mode}} continue
    set masters {}
    foreach iterm [[$bterm getNet] getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_antennanp* $name]} {
        lappend masters $name
      }
    }
    if {[lsearch -regexp $masters {^sg13g2_tie}] >= 0} continue
    if {[llength $masters] == 1 && [regexp {^sg13g2_(buf_|dlygate)} [lindex $masters 0]]} continue
    lappend names [$bterm getName]
  }
  return $names
}

# A cell's place, master and the net on each of its pins. The pins count
# because setup repair may swap a gate's inputs, which leaves the wires of
# both nets ending at the other pin: on a small routed block the router then
# stopped with DRT-1010 (a non-orthogonal wire) on such nets.
proc inst_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" || $net eq "" ? "-" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [inst_state $inst]
  }
  return $snapshot
}

# Guides of every clock net and of every net that an antenna diode joins,
# to be put back after the incremental global route. That route moved clock
# nets that no repair touched in run 9 (the nets under clkbuf_7_32_0 and
# clkbuf_7_33_0 went round the new cells' congestion: 43 guides became 137,
# 0.28 pF became 0.72 pF). A net that only gains a diode keeps its wires,
# which lie in its old guides.
proc net_guides {} {
  set guides [dict create]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  foreach net [[ord::get_db_block] getNets] {
    set keep [expr {[$net getSigType] eq "CLOCK"}]
    if {!$keep} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode_master} {
          set keep 1
          break
        }
      }
    }
    if {!$keep} continue
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set guides [$net getName] $boxes
  }
  return $guides
}

# Adds each saved guide that the new route lacks to the nets given (a dict
# of name to net); returns the number of nets that gained one.
proc merge_guides {saved nets} {
  set count 0
  dict for {name net} $nets {
    if {![dict exists $saved $name]} {
      error "merge_guides: no saved guides of $name"
    }
    set now [guide_key [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox]}]]
    set added 0
    foreach entry [dict get $saved $name] {
      lassign $entry layer via_layer box congested
      set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lsearch -exact $now $key] >= 0} continue
      odb::dbGuide_create $net $layer $via_layer $box $congested
      set added 1
    }
    incr count $added
  }
  return $count
}

proc guide_key {boxes} {
  set keys {}
  foreach entry $boxes {
    lassign $entry layer via_layer box
    lappend keys [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $keys]
}

proc restore_clock_guides {saved touched} {
  set block [ord::get_db_block]
  set restored {}
  dict for {name boxes} $saved {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    set now {}
    foreach guide [$net getGuides] {
      lappend now [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[guide_key $now] eq [guide_key $boxes]} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $boxes {
      lassign $entry layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    lappend restored $name
  }
  return $restored
}

# Gate pins over the antenna ratio, from a check_antennas report: a list of
# {instance pin} pairs of each pin whose block holds a VIOLATED ratio.
proc antenna_pins {report} {
  set file [open $report r]
  set pins {}
  set pin {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst term]} {
      set pin [list $inst $term]
    } elseif {[regexp {^Net:} $line]} {
      set pin {}
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq {}} {
        close $file
        error "antenna_pins: a violated ratio outside a pin's block in $report: $line"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $file
  return $pins
}

# One antenna diode beside each gate pin over the ratio, on the pin's net.
# The diode's 2.02 um2 of diffusion lifts the kit's cumulative ratio from 200
# to about 40,000 (ANTENNACUMDIFFAREARATIO), above every ratio that run 13's
# first route left (worst 1,005). The diodes stand on their gate's cell and
# are legalized with the other new cells; the router joins them to their
# nets' kept wires (routed_repair). This
# takes the place of repair_antennas on a routed database, whose own
# incremental global route stopped with GRT-0183 on a leaf clock net in run
# 13's first ECO round.
proc place_antenna_diodes {report prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach pin [antenna_pins $report] {
    lassign $pin inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "place_antenna_diodes: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    lassign [$inst getLocation] x y
    $diode setOrient [$inst getOrient]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  return $count
}

# One round of repair and routing, on a database whose extracted parasitics
# have been read. Returns the number of nets routed again, or -1 when
# nothing needed repair and the database is unchanged.
proc routed_repair {label antennas antenna_report end_iter drc_report} {
  set block [ord::get_db_block]
  set open_ports [unbuffered_ports]
  puts "$label: $antennas antenna violations, [llength $open_ports] signal ports without a buffer $open_ports"
  if {$antennas == 0 && ![violated]} {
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

  # Diodes go in first, beside the gates that the report names; below, their
  # nets keep their wires and the router joins the diodes to them.
  set before [placement_snapshot]
  if {$antennas > 0} {
    set diodes [place_antenna_diodes $antenna_report ANTECO_[string map {" " _} $label]]
    puts "$label: $diodes antenna diodes placed"
    if {$diodes == 0} {
      error "$label: $antennas antenna violations but no violated pin in $antenna_report"
    }
  }
  set saved_guides [net_guides]

  # The repair reads the extraction, and a net that it creates has none, so
  # it is judged without wire (EST-0027, which run 9's port buffers and
  # fanout repair showed). Setup repair therefore only resizes cells and
  # swaps pins, which keeps every net and its extraction, and hold repair
  # adds delay cells beside their loads, whose short new nets read
  # pessimistic for hold. Buffers of the electrical repair are judged on the
  # next round's extraction. The global route's estimate is no substitute:
  # on run 9 it read setup 0.83 ns better and hold 0.41 ns worse than the
  # extraction.
  #
  # No clock net is to be routed again for the repair's sake: run 9's ECO
  # routed two clock nets again, whose registers then clocked up to 1.45 ns
  # late. Cells whose every signal pin is on a clock net (the tree's buffers
  # and inverters), and buffers on a clock net, are held as they are; barring
  # a buffer's master would bar every buffer of the repair. The other cells on clock nets
  # (registers, clock gates) keep their masters by barring the masters of
  # their kind for this session: holding them instead made buffering in
  # front of their data pins fail (RSZ-3006, run 14, at an SRAM's address
  # pin). The SRAMs have one master each and are not resized.
  set held [dict create]
  set barred [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      set tree 1
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || $pin_net eq "" || [$pin_net getSigType] ne "CLOCK"} {
          set tree 0
          break
        }
      }
      if {$tree || [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [$master getName]]} {
        dict set held [$inst getName] $inst
      } else {
        dict set barred [$master getName] 1
      }
    }
  }
  dict for {name inst} $held {
    $inst setDoNotTouch 1
  }
  # Each master barred, and every master of the same function beside it
  # (the sizes that the resizer could swap in), by the name up to the size.
  set family {}
  foreach name [dict keys $barred] {
    regsub {_[0-9]+$} $name {} stem
    if {[lsearch -exact $family $stem] < 0} {
      lappend family $stem
    }
  }
  set swaps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      regsub {_[0-9]+$} [$master getName] {} stem
      if {[lsearch -exact $family $stem] >= 0} {
        lappend swaps [$master getName]
      }
    }
  }
  set_dont_use $swaps
  puts "$label: [dict size $held] clock tree cells held, masters barred for the other cells on clock nets: $swaps"
  global_route -start_incremental
  # The electrical repair judges the nets that it makes without wire, so
  # it sizes their buffers for the pins alone. In run 14's first round its
  # fanout fix put a buf_16's loads behind a string of buf_1 buffers, and
  # once routed the first drove 0.886 pF with 5.6 ns of slew (setup -6.214
  # ns). The two smallest buffers are barred while it runs; the next round
  # sizes the buffers on their extraction. The delay cells are barred with
  # them: with only buf_1 and buf_2 barred, run 15's first round took
  # dlygate4sd3_1 as its fanout buffer, and routed it drove 0.555 pF with
  # 3.5 ns of slew on the worst setup path (-2.074 ns). Hold repair, after
  # this, may use them again.
  set small_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $small_buffers
  repair_design -slew_margin 0 -cap_margin 0
  unset_dont_use $small_buffers
  repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_utilization 75 -max_iterations 3000
  # Hold is repaired to 0.1 ns. The port budgets time each port from a
  # register near the mean clock arrival, and sign-off, with its own
  # extraction and three corners, picks another one than the flow: on run
  # 16, bank0_rdata[129] to cap_data[129] read +0.034 ns in the flow and
  # -0.012 ns at sign-off, both at the fast corner. On run 16's final
  # database 317 endpoints were under 0.1 ns at the fast corner (163 of them
  # from ports), 147 under 0.05 ns.
  repair_timing -hold -hold_margin 0.1 -max_utilization 75 -max_buffer_percent 2
  dict for {name inst} $held {
    $inst setDoNotTouch 0
  }

  # Cells that the repair left where they were and as they were are locked
  # while the new and resized cells are legalized, so that only their nets
  # need routing again; they are placed again afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lrange [dict get $before $name] 0 1] eq [lrange [inst_state $inst] 0 1]} {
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

  # Wires of every net on a new, moved or resized cell are routed again,
  # except where the only new cell on a net is an antenna diode. Those nets
  # keep their wires and their guides, and gain the global route's guides
  # to the diode; the detailed router then joins the diode's pin to the
  # kept wire (tried on a small routed block first: each diode's pin was
  # reached by the net's route). Run 13's first round destroyed the wires
  # of all 508 touched nets, 9 clock nets among them, and setup went from
  # -0.182 to -1.237 ns.
  set touched [dict create]
  set diode_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
    set diode [expr {![dict exists $before $name] && [[$inst getMaster] getName] eq "sg13g2_antennanp"}]
    # A cell that kept its place and master but had a pin moved to another
    # net (a load behind a new buffer, or swapped inputs) needs only the
    # nets of that pin, old and new, routed again; its other nets, the
    # clock net of a register among them, keep their wires. In run 14's
    # first attempt every net of such a load was counted, 20 clock nets
    # among 1,341.
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_location old_master old_pins
      lassign [inst_state $inst] new_location new_master new_pins
      if {$old_location eq $new_location && $old_master eq $new_master} {
        foreach {pin old_net} $old_pins {
          set new_net [dict get $new_pins $pin]
          if {$new_net eq $old_net} continue
          foreach net_name [list $old_net $new_net] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && $net ne ""} {
              dict set touched $net_name $net
            }
          }
        }
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        if {$diode} {
          dict set diode_nets [$net getName] $net
        } else {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    dict unset diode_nets $name
  }
  set clock_nets 0
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set diode_clock_nets 0
  dict for {name net} $diode_nets {
    if {[$net getSigType] eq "CLOCK"} {
      incr diode_clock_nets
    }
  }
  puts "$label: [dict size $touched] nets to route again, $clock_nets of them clock nets;\
    [dict size $diode_nets] nets keep their wires and gain a diode, $diode_clock_nets of them clock nets"
  global_route -end_incremental

  set restored [restore_clock_guides $saved_guides [dict merge $touched $diode_nets]]
  puts "$label: guides of [llength $restored] untouched clock nets put back $restored"
  set merged [merge_guides $saved_guides $diode_nets]
  puts "$label: old guides added back on $merged nets with a new diode"

  # With no diode and no net touched, the wires stand as they were.
  if {$antennas == 0 && [dict size $touched] == 0 && [dict size $diode_nets] == 0} {
    check_placement -verbose
    return 0
  }

  report_step_time repair
  detailed_route \
    -droute_end_iter $end_iter \
    -or_seed 7 \
    -output_drc $drc_report \
    -verbose 1
  report_step_time detailed_route
  repair_open_nets $label $drc_report
  report_step_time open_nets

  check_placement -verbose
  return [expr {[dict size $touched] + [dict size $diode_nets]}]
}

# The router reads the wires that a round keeps from the database. Where its
# search and repair tore up and rerouted part of a net under the clock trunk
# rule, the wire that it wrote back could lose segments: run 15's first
# round left 120 of the 307 trunk nets open and every other net whole
# (scripts/check_route_connectivity.py on its DEF; delaynet_31_clk lost the
# Metal3 run between x 252.0 and 325.4 um and kept a single point there), and
# its second round stopped on 87 of them with DRT-0206 ("pin not visited").
# Routing every trunk net afresh in its guides instead left one router
# worker searching for over 45 minutes in the fifth pass of run 16's first
# attempt, which was stopped. So the round routes with the trunks' wires
# kept, checks the routed nets, and routes the open ones again from their
# guides, up to three times; a net still open then stops the round.
set ::routed_repair_scripts [file normalize [file join [file dirname [info script]] .. scripts]]

proc open_nets {def_file report} {
  set status [catch {exec python3 $::routed_repair_scripts/check_route_connectivity.py $def_file \
    --report $report} output]
  set file [open $report r]
  set text [read $file]
  close $file
  if {![regexp {nets in more than one piece: (\d+)} $text -> count]} {
    error "open_nets: no count in $report: $output"
  }
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+): \d+ pins in \d+ pieces} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $count || ($count == 0) != ($status == 0)} {
    error "open_nets: $report does not agree with itself or with the check's status: $output"
  }
  return $names
}

proc repair_open_nets {label drc_report} {
  set block [ord::get_db_block]
  set def_file $::env(OUT_DIR)/routed_repair_check.def
  for {set attempt 1} {1} {incr attempt} {
    write_def $def_file
    set names [open_nets $def_file $::env(REPORT_DIR)/routed_repair_connectivity_$attempt.rpt]
    puts "$label: connectivity check $attempt: [llength $names] nets open $names"
    if {[llength $names] == 0} {
      file delete $def_file
      return
    }
    if {$attempt > 3} {
      error "$label: [llength $names] nets still open after three routes of the open nets"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq ""} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || $net eq ""} {
        error "$label: open net $name not in the database"
      }
      if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route \
      -droute_end_iter 4 \
      -or_seed 7 \
      -output_drc $drc_report \
      -verbose 1
  }
}
