# ----------------------------------------------------------------------------
# backend.tcl : corners, constraints and reports after placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set slow_corner slow_1p08V_125C
set fast_corners {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}

# ============================================================================
# Libraries and constraints
# ============================================================================

# Setup is repaired at the slow corner and hold at the fast one, so both
# corners are loaded in every session after placement.
proc read_corner_libraries {} {
  global platform_dir sram_dir srams slow_corner fast_corners
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_[dict get $fast_corners stdcell].lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_$slow_corner.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_[dict get $fast_corners sram].lib
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Port budgets count from the mean register arrival once the tree is built,
# so the constraints are read only after the flag is set.
proc read_routed_constraints {{sdc ""}} {
  global platform_dir
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  set ::clock_tree_built 1
  read_checked_sdc $sdc
  set_wire_estimates {slow 1.12 fast 0.88}
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

proc open_stage {database} {
  read_db $::env(OUT_DIR)/$database
  read_corner_libraries
}

# ============================================================================
# Reports
# ============================================================================

proc slack_line {label} {
  set line [format "%-10s" $label]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set total [sta::total_negative_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    append line [format "  %s wns %7.3f tns %9.3f hold %7.3f" $corner $setup $total $hold]
  }
  return $line
}

# Wall time of each step, for the run records
set ::step_clock [clock seconds]
proc report_step_time {step} {
  set now [clock seconds]
  puts [format "time %-24s %6d s" $step [expr {$now - $::step_clock}]]
  set ::step_clock $now
}

# Worst slacks at both corners, appended to the stage's summary
proc report_stage {stage} {
  report_step_time $stage
  set line [slack_line $stage]
  puts $line
  set file [open $::env(REPORT_DIR)/backend_summary.rpt a]
  puts $file $line
  close $file
}

proc report_cells {stage} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    regexp {^sg13g2_(fill|decap|antennanp|tie)} $name -> kind
    if {![info exists kind]} {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "logic"}]
    }
    dict incr counts $kind
    unset kind
  }
  set line [format "%-10s  cells" $stage]
  dict for {kind count} $counts {
    append line "  $kind $count"
  }
  puts $line
  set file [open $::env(REPORT_DIR)/backend_summary.rpt a]
  puts $file $line
  close $file
}

# Registers on port paths against the mean arrival of their clock, at each
# corner. Sign-off allows 3 % of the period or 500 ps, whichever is more,
# in a design with macros. The registers are found by tracing the netlist
# from the ports through logic, which is much faster than enumerating paths.
proc port_register_names {data_pins} {
  set block [ord::get_db_block]
  set quiet {clk lite_clk tck scan_mode scan_en rst_n lite_rst_n trst_n}
  set found [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $quiet || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] in $data_pins} {
          dict set found [string map {\\ {}} [$inst getName]] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}

proc report_port_registers {file {data_pins D}} {
  set port_registers [port_register_names $data_pins]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict size $means]} continue
    set period [get_property $clock period]
    set window [expr {max(0.03 * $period, 0.5)}]
    dict for {corner mean} $means {
      set worst 0.0
      set worst_name {}
      set count 0
      dict for {pin corners} $pins {
        set instance [sta::get_full_name [$pin instance]]
        if {![dict exists $port_registers $instance] || ![dict exists $corners $corner]} continue
        incr count
        set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui $mean]}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $instance
        }
      }
      puts $file [format "port registers %-8s %-5s %5d  mean %.3f ns  worst %+.3f ns (%s)  window %.3f ns  %s" \
        $clock_name $corner $count [sta::time_sta_ui $mean] $worst $worst_name $window \
        [expr {abs($worst) <= $window ? "inside" : "OUTSIDE"}]]
    }
  }
}

# The kit's extraction rules are nominal. Sign-off extracts the slow corner
# with 12 % more capacitance and the fast corner with 12 % less, so each
# corner reads a copy of the SPEF with its capacitance unit scaled.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec awk "/^\\*C_UNIT 1 PF\$/ { print \"*C_UNIT $scale PF\"; found++; next } { print } END { exit found != 1 }" \
      $spef > $scaled
  }
  read_routed_parasitics [file rootname $spef]
}

proc read_routed_parasitics {base} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_$corner.spef
  }
}
