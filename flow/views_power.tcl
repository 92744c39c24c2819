# ----------------------------------------------------------------------------
# views_power.tcl : static IR drop report from sign-off
# ----------------------------------------------------------------------------

lassign $argv signoff_dir database report
set scale 1.25
set limit_pct 2.0

proc fail {message} {
  puts stderr "views_power: FAIL $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Sign-off must have judged the same final database
set summary [read_file $signoff_dir/report.json]
if {![regexp "\"$database\": \"(\[0-9a-f\]+)\"" $summary -> judged]} {
  fail "$signoff_dir/report.json names no $database"
}
set actual [lindex [exec sha256sum $database] 0]
if {$judged ne $actual} {
  fail "sign-off judged another $database than the one in the build folder"
}

# ============================================================================
# Figures per rail
# ============================================================================

set rows {}
set worst_points {}
foreach net {VDD VSS} {
  set log [read_file $signoff_dir/ir/$net.log]
  set figures {}
  foreach {key pattern} {
    power   {Total power\s*:\s*(\S+) W}
    volts   {Supply voltage\s*:\s*(\S+) V}
    average {Average IR drop\s*:\s*(\S+) V}
    worst   {Worstcase IR drop\s*:\s*(\S+) V}
  } {
    if {![regexp $pattern $log -> value]} {
      fail "$signoff_dir/ir/$net.log has no line for '$pattern'"
    }
    dict set figures $key $value
  }
  if {![regexp "\"name\": \"drop/$net\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(\[^\"\]*)\"" $summary -> status text]} {
    fail "$signoff_dir/report.json has no item drop/$net"
  }
  if {![regexp {at (\S+) \(([^)]*)\)} $text -> instance location]} {
    fail "drop/$net does not name its worst point: $text"
  }

  # The ground rail's log gives 0 V, so its drop counts against the supply
  if {$net eq "VDD"} {
    set supply [dict get $figures volts]
  }
  set volts $supply
  set worst_pct [expr {100.0 * [dict get $figures worst] / $volts}]
  set scaled_pct [expr {$scale * $worst_pct}]
  lappend rows [format "%-5s %7.3f %9.2f %10.2f %10.2f %9.3f %10.3f %7.1f   %s" $net $volts \
    [expr {1e3 * [dict get $figures power]}] [expr {1e3 * [dict get $figures average]}] \
    [expr {1e3 * [dict get $figures worst]}] $worst_pct $scaled_pct $limit_pct \
    [expr {$scaled_pct <= $limit_pct ? "met" : "missed"}]]
  lappend worst_points [format "%-5s %-8s %s at (%s)" $net $status $instance $location]
}

# ============================================================================
# Report
# ============================================================================

set handle [open $report w]
puts $handle "Static IR drop of nvmc"
puts $handle ""
puts $handle "Sign-off's ir check solved each rail of the final database at the power of"
puts $handle "the workload, fed at its five TopMetal2 taps. Static drop scales with the"
puts $handle "current, so the drop at $scale times the workload is $scale times the figure,"
puts $handle "which is held to $limit_pct % of the supply."
puts $handle ""
puts $handle [format "%-5s %7s %9s %10s %10s %9s %10s %7s   %s" Rail Supply Power Average Worst Worst "At $scale x" Limit Result]
puts $handle [format "%-5s %7s %9s %10s %10s %9s %10s %7s" "" V mW "drop mV" "drop mV" "drop %" "drop %" %]
puts $handle [join $rows "\n"]
puts $handle ""
puts $handle "Worst points and sign-off's verdict on each rail:"
puts $handle ""
puts $handle [join $worst_points "\n"]
close $handle
puts "views_power: [join $rows { | }]"
