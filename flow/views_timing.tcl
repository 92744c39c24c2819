# ----------------------------------------------------------------------------
# views_timing.tcl : late and early boundary timing of one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)

# Corner names of sign-off and of the SRAM views
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] signoff_corner sram_corner

# Only one corner is loaded. With several, the writer gives every model the
# slow corner's clock-to-output, which would hide hold misses at the chip.
read_db $::env(OUT_DIR)/6_final.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_$signoff_corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_spef $views_dir/nvmc_$signoff_corner.spef

# ============================================================================
# Constraints
# ============================================================================

# The model is written from the functional constraints without the port
# drivers and derates. A driving cell on the clock port is counted into every
# arc, by about 0.19 ns at typ on this block. The writer leaves the derates
# out of its tables, but the early figures are read from the timer itself.
set handle [open $views_dir/nvmc_func.sdc]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(set_driving_cell|set_timing_derate) } $line]} {
    lappend lines $line
  }
}
close $handle
set model_sdc $work_dir/nvmc_func_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $model_sdc

# ============================================================================
# Late model
# ============================================================================

set raw $work_dir/nvmc_$corner.lib
write_timing_model -library_name nvmc_$corner -cell_name nvmc $raw

# The writer leaves the cell area without its semicolon, which stricter
# Liberty readers refuse.
set handle [open $raw]
set text [read $handle]
close $handle
regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text
regsub {comment\s+: "";} $text "comment : \"nvmc func mode at $signoff_corner\";" text

# ============================================================================
# Output arcs
# ============================================================================

# The writer fills each output's clock-to-output tables from the late path
# alone. Every rising_edge arc of an output is kept with its pin capacitance,
# load points, late values and the line of each values attribute.
set lines [split $text "\n"]
set groups {}
set arcs {}
set number 0
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
    lappend groups $group
    if {$group eq "pin"} {
      set pin $argument
      set direction ""
      set capacitance 0.0
    } elseif {$group eq "timing"} {
      set arc [dict create type ""]
    }
  } elseif {$line eq "\}"} {
    set group [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {$group eq "timing" && $direction eq "output" && [dict get $arc type] eq "rising_edge"} {
      foreach table {cell_rise cell_fall rise_transition fall_transition} {
        if {![dict exists $arc $table line]} {
          error "$pin has a rising_edge arc without $table"
        }
        if {[dict get $arc $table index] ne [dict get $arc cell_rise index]} {
          error "$pin has tables on different load points"
        }
      }
      lappend arcs [dict merge $arc [dict create pin $pin capacitance $capacitance]]
    }
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;$} $line -> name value]} {
    switch -- [lindex $groups end].$name {
      pin.direction      {set direction $value}
      pin.capacitance    {set capacitance $value}
      timing.timing_type {dict set arc type $value}
    }
  } elseif {[lindex $groups end] in {cell_rise cell_fall rise_transition fall_transition}
      && [regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> name value]} {
    set table [lindex $groups end]
    set value [split [string map {" " ""} $value] ,]
    if {$name eq "index_1"} {
      dict set arc $table index $value
    } else {
      dict set arc $table values $value
      dict set arc $table line $number
    }
  }
  incr number
}
if {![llength $arcs]} {
  error "$raw holds no rising_edge arc at an output"
}

# ============================================================================
# Early clock-to-output
# ============================================================================

# The early figures are read from the flat timer with the outside load at
# each load point less the pin's own capacitance, so that the net's whole
# capacitance, by which a timer indexes the model, meets the point. The
# earliest arrival over all clocks is taken, which is never later than the
# one of the arc's own clock.
#
# A new port load does not reach the delay calculator while the net keeps
# the reduced parasitics of the old load, so the output nets are annotated
# again in every round. They are read from a copy of the SPEF that holds
# only them, which takes about 1 s against 20 s for the whole file. The
# loads stay at the last point, so nothing may be timed after the rounds.
set spef $views_dir/nvmc_$signoff_corner.spef
set output_spef $work_dir/nvmc_${corner}_outputs.spef
set source [open $spef]
set copy [open $output_spef w]
set net {}
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set net [list $line]
    set keep 0
  } elseif {[llength $net]} {
    lappend net $line
    if {[regexp {^\*P \S+ O} $line]} {
      set keep 1
    }
    if {$line eq "*END"} {
      if {$keep} {
        puts $copy [join $net "\n"]\n
      }
      set net {}
    }
  } else {
    puts $copy $line
  }
}
close $source
close $copy

set rounds 0
foreach arc $arcs {
  set rounds [expr {max($rounds, [llength [dict get $arc cell_rise index]])}]
}
set measured [dict create]
for {set round 0} {$round < $rounds} {incr round} {
  foreach arc $arcs {
    set point [lindex [dict get $arc cell_rise index] $round]
    if {$point ne ""} {
      set load [expr {max($point - [dict get $arc capacitance], 0.0)}]
      set_load -pin_load $load [get_ports [dict get $arc pin]]
    }
  }
  read_spef $output_spef
  foreach arc $arcs {
    set pin [dict get $arc pin]
    if {$round >= [llength [dict get $arc cell_rise index]]} continue
    set terminal [sta::get_port_pin [get_ports $pin]]
    foreach {table property} {
      cell_rise       arrival_min_rise
      cell_fall       arrival_min_fall
      rise_transition slew_min_rise
      fall_transition slew_min_fall
    } {
      set value [get_property $terminal $property]
      if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        error "$pin has no early $property at load point [expr {$round + 1}]"
      }
      dict set measured $pin $round $table $value
    }
  }
}

# ============================================================================
# Early model
# ============================================================================

# A point below the pin's own capacitance lies beyond the net, so it is
# extended along the line through the first two points on the net. Every
# value is held at or below the late table's, so that no early figure
# exceeds the late one.
foreach arc $arcs {
  set pin [dict get $arc pin]
  set capacitance [dict get $arc capacitance]
  set index [dict get $arc cell_rise index]
  set above [expr {[lsearch -real -bisect $index $capacitance] + 1}]
  if {$above >= [llength $index]} {
    error "$pin has a capacitance of $capacitance pF beyond its load points"
  }
  foreach table {cell_rise cell_fall rise_transition fall_transition} {
    set values {}
    for {set i 0} {$i < [llength $index]} {incr i} {
      set point [lindex $index $i]
      set value [dict get $measured $pin $i $table]
      if {$point < $capacitance} {
        set upper [dict get $measured $pin $above $table]
        set slope [expr {($upper - $value) / ([lindex $index $above] - $capacitance)}]
        set value [expr {$value + ($point - $capacitance) * $slope}]
      }
      set late [lindex [dict get $arc $table values] $i]
      lappend values [format %.5f [expr {min($value, $late)}]]
    }
    set number [dict get $arc $table line]
    regsub {values\s*\(.*\)} [lindex $lines $number] "values(\"[join $values ,]\")" line
    lset lines $number $line
  }
}
set early_text [join $lines "\n"]
if {![regsub {library\s*\(\s*nvmc_[a-z]+\s*\)} $early_text "library (nvmc_${corner}_early)" early_text]} {
  error "$raw has no library group"
}
regsub {comment : "[^"]*";} $early_text "comment : \"nvmc func mode at $signoff_corner, early clock-to-output\";" early_text

# ============================================================================
# Liberty files
# ============================================================================

set header [list \
  "/* nvmc_$corner.lib : boundary timing of nvmc at $signoff_corner" \
  " *" \
  " * Written by flow/views_timing.tcl from the routed and extracted final" \
  " * database in func mode, without port drivers and without OCV derates." \
  " * Its clock-to-output tables hold the late path. The early path is in" \
  " * nvmc_${corner}_early.lib, which is read as the minimum library." \
  " * It does not cover mbist (memory BIST at core speed) or shift (scan" \
  " * shift on tck), whose constraints are nvmc_mbist.sdc and nvmc_shift.sdc." \
  " */" ""]
set handle [open $views_dir/nvmc_$corner.lib w]
puts -nonewline $handle [join $header "\n"]
puts -nonewline $handle $text
close $handle

set header [list \
  "/* nvmc_${corner}_early.lib : early boundary timing of nvmc at $signoff_corner" \
  " *" \
  " * Written by flow/views_timing.tcl with nvmc_$corner.lib, to be read as" \
  " * its minimum library. The two differ only in the rising_edge tables of" \
  " * the outputs, which here hold the earliest arrival and its slew that" \
  " * flat timing gives at each load point." \
  " */" ""]
set handle [open $views_dir/nvmc_${corner}_early.lib w]
puts -nonewline $handle [join $header "\n"]
puts -nonewline $handle $early_text
close $handle
