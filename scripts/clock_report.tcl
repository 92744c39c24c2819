#!/bin/sh
# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew, depth and slew
# ----------------------------------------------------------------------------
# Each mode and corner is read in an openroad session of its own \
[ -r "$1" ] || { echo "clock_report: FAIL cannot read database '$1'"; exit 1; }; \
status=0; \
for mode in func mbist shift; do \
  for corner in slow typ; do \
    CLOCK_ARGS="$1 $mode $corner" openroad -no_splash -threads 1 -exit "$0" || status=1; \
  done; \
done; \
exit $status

source [file dirname [info script]]/../flow/backend.tcl

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

lassign $::env(CLOCK_ARGS) database mode corner
if {![file readable $database]} {
  fail "cannot read $database"
}

# ============================================================================
# Design, one corner, one mode
# ============================================================================

set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
}
lassign [dict get $corner_libraries $corner] cell_corner sram_corner

if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}

set ::clock_tree_built 1
read_checked_sdc constraints/nvmc_$mode.sdc
source $platform_dir/setRC.tcl

# A routed database is read with the SPEF written beside it
set spef [file rootname $database].spef
if {[file readable $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Tree depth
# ============================================================================

# Cells between the clock port and a net, found backwards through the input
# of each driver that carries the clock, so that a clock mux is passed on
# the side that its select chooses in this mode
proc net_level {net clock} {
  global levels tree_cells
  set name [get_full_name $net]
  if {[info exists levels($name)]} {
    return $levels($name)
  }
  set levels($name) 0
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {$clock in [clock_names $input]} {
        incr tree_cells($clock)
        set levels($name) [expr {1 + [net_level [get_nets -of_objects $input] $clock]}]
        break
      }
    }
  }
  return $levels($name)
}

# ============================================================================
# Sinks of each clock
# ============================================================================

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
  if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} {
    lappend macro_clock_pins $pin
  }
}

puts "clock_report: $database, mode $mode, corner $corner, parasitics from $parasitics"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [::clock_arrival::measure $clock_name] name pins means
  if {![dict size $pins]} {
    fail "$clock_name reaches no register in mode $mode"
  }

  # Registers, at the midpoint of early and late arrival of the active edge
  set tree_cells($clock_name) 0
  set arrivals {}
  set level_min 1000
  set level_max 0
  set worst_slew 0.0
  set worst_pin {}
  set over 0
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set level [net_level [get_nets -of_objects $pin] $clock_name]
    set level_min [expr {min($level_min, $level)}]
    set level_max [expr {max($level_max, $level)}]
    set slew [get_property $pin slew_max]
    if {$slew > 0.150} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]

  # Macro clock pins, rising edge
  set macro_arrivals {}
  foreach pin $macro_clock_pins {
    if {$clock_name ni [clock_names $pin]} continue
    lappend macro_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set slew [get_property $pin slew_max]
    if {$slew > 0.150} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }

  puts [format "clock_report: %-5s %-4s %-8s registers %5d  tree cells %4d  levels %2d to %2d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $mode $corner $clock_name $count $tree_cells($clock_name) $level_min $level_max $first $mean $last [expr {$last - $first}]]
  if {[llength $macro_arrivals]} {
    set macro_arrivals [lsort -real $macro_arrivals]
    puts [format "clock_report: %-5s %-4s %-8s macro pins %4d  insertion min %.3f max %.3f ns" \
      $mode $corner $clock_name [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }
  puts [format "clock_report: %-5s %-4s %-8s worst clock pin slew %.0f ps (%s), %d pins over 150 ps" \
    $mode $corner $clock_name [expr {1000 * $worst_slew}] $worst_pin $over]
}

# ============================================================================
# Port registers
# ============================================================================

report_port_registers stdout [expr {$mode eq "shift" ? {D SCD} : {D}}]
