#!/bin/sh
# ----------------------------------------------------------------------------
# check_timing_model.tcl : block Liberty against flat timing
# ----------------------------------------------------------------------------
# Arguments reach openroad through the environment \
CHECK_ARGS="$*" exec openroad -no_splash -threads 1 -exit "$0"

# Both sides leave out the OCV derates, which the chip's constraints apply
# to the model's arcs, so only load interpolation and rounding should part
# them, by a few ps. A driving cell counted into the arcs (25 ps) or a view
# written with another corner loaded (hundreds of ps) lies above the
# tolerance, which stays under the 50 ps hold uncertainty of every clock.
set tolerance 0.020

set judged_ports {s_axi_* bank* s_axil_* irq}

proc fail {message} {
  puts "check_timing_model: FAIL $message"
  exit 1
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 4} {
  fail "usage: check_timing_model.tcl slow|typ|fast \[VIEWS_DIR \[LIBERTY \[EARLY_LIBERTY\]\]\]"
}
set corner    [lindex $arguments 0]
set views_dir [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "build/nvmc/views"}]

set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corner_names $corner] signoff_corner sram_corner

# A timer reads the late model for setup and late clock-to-output, and the
# early one, its minimum library, for hold and early clock-to-output.
set models [dict create \
  late  [expr {[llength $arguments] > 2 ? [lindex $arguments 2] : "$views_dir/nvmc_$corner.lib"}] \
  early [expr {[llength $arguments] > 3 ? [lindex $arguments 3] : "$views_dir/nvmc_${corner}_early.lib"}]]
# The netlist with physical cells is read because the SPEF joins the antenna
# diodes to their nets, and a net with a missing diode loses its parasitics.
set netlist $views_dir/nvmc_phys.v
set spef    $views_dir/nvmc_$signoff_corner.spef
set sdc     $views_dir/nvmc_func.sdc
set work    [file dirname $views_dir]/checks/timing_model_$corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set files [list {*}[dict values $models] $netlist $spef $sdc $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lib/sg13g2_stdcell_$signoff_corner.lib]
foreach sram $srams {
  lappend files $sram_dir/lef/$sram.lef $sram_dir/lib/${sram}_$sram_corner.lib
}
foreach path $files {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ============================================================================
# Model
# ============================================================================

# Every line of the Liberty file must be a group, an attribute, a complex
# attribute or a closing brace. Arcs are kept by pin as
# {related type {rise value_or_table} {fall value_or_table}}, and each pin's
# capacitance under the file's path in ::pin_capacitance.
proc read_model {path} {
  set handle [open $path]
  set stack {}
  set arcs [dict create]
  set pin ""
  set number 0
  set in_comment 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$in_comment || [string match "/\\**" $line]} {
      set in_comment [expr {[string first "*/" $line] < 0}]
      continue
    }
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack $group
      if {$group eq "pin"} {
        set pin $argument
      } elseif {$group eq "timing"} {
        set arc [dict create related "" type "" rise "" fall ""]
      } elseif {$group in {rise_constraint fall_constraint cell_rise cell_fall}} {
        set table [dict create index {} values {}]
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        close $handle
        fail "$path line $number closes a group that was never opened"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group in {rise_constraint cell_rise}} {
        dict set arc rise $table
      } elseif {$group in {fall_constraint cell_fall}} {
        dict set arc fall $table
      } elseif {$group eq "timing"} {
        dict lappend arcs $pin $arc
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
      if {[lindex $stack end] eq "pin" && $name eq "capacitance"} {
        dict set ::pin_capacitance $path $pin $value
      } elseif {[lindex $stack end] eq "timing" && $name eq "related_pin"} {
        dict set arc related $value
      } elseif {[lindex $stack end] eq "timing" && $name eq "timing_type"} {
        dict set arc type $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      set numbers [split [string map {\" "" " " ""} $value] ,]
      if {$name eq "index_1" && [info exists table]} {
        dict set table index $numbers
      } elseif {$name eq "values" && [info exists table]} {
        dict set table values $numbers
      }
      continue
    }
    close $handle
    fail "$path line $number not understood: $line"
  }
  close $handle
  if {[llength $stack]} {
    fail "$path ends inside [llength $stack] open groups"
  }
  return $arcs
}

# A scalar is its value, and a load table is interpolated linearly, the way
# the timer reads it
proc table_value {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {![llength $index]} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    fail "a table has [llength $index] index values and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x1 [lindex $index $i]
  set x2 [lindex $index [expr {$i + 1}]]
  set y1 [lindex $values $i]
  set y2 [lindex $values [expr {$i + 1}]]
  return [expr {$y1 + ($load - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

set pin_capacitance [dict create]
set arcs [dict create]
dict for {analysis path} $models {
  dict set arcs $analysis [read_model $path]
}

# ============================================================================
# Flat constraints
# ============================================================================

# The hand-off constraints lose their drivers, derates, uncertainties and
# port delays. Each port keeps its clock and gets a delay of zero.
set handle [open $sdc]
set port_clock [dict create]
set port_load  [dict create]
set kept {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> kind clock port]} {
    dict set port_clock $port [list $kind $clock]
    continue
  }
  if {[regexp {^set_load -pin_load ([\d.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    dict set port_load $port $load
  }
  if {[regexp {^(set_driving_cell|set_timing_derate|set_clock_uncertainty) } $line]} continue
  lappend kept $line
}
close $handle
if {![dict size $port_clock]} {
  fail "$sdc sets no port delays"
}

file mkdir $work
set flat_sdc $work/flat.sdc
set handle [open $flat_sdc w]
puts $handle [join $kept "\n"]
close $handle

# ============================================================================
# Flat timing
# ============================================================================

if {[catch {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_liberty $platform_dir/lib/sg13g2_stdcell_$signoff_corner.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
  }
  read_verilog $netlist
  link_design nvmc
  read_spef $spef
  read_sdc $flat_sdc
} message]} {
  fail "cannot time $netlist: $message"
}
dict for {port info} $port_clock {
  lassign $info kind clock
  set_${kind}_delay 0 -clock $clock [get_ports $port]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

# A port whose value is fixed needs no arc
proc constant_port {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# ============================================================================
# Comparison
# ============================================================================

set ports {}
foreach pattern $judged_ports {
  foreach port [get_ports $pattern] {
    lappend ports [get_full_name $port]
  }
}
set ports [lsort -unique -dictionary $ports]

set table [open $work/compare.tsv w]
puts $table "port\ttype\tedge\tanalysis\tmodel_ns\tflat_ns"
set faults {}
set compared 0
set constants 0
set worst 0.0
set worst_text ""
foreach port $ports {
  if {![dict exists $port_clock $port]} {
    lappend faults "$port has no port delay in $sdc"
    continue
  }
  lassign [dict get $port_clock $port] kind clock
  set period [get_property [get_clocks $clock] period]
  if {[constant_port $port]} {
    dict for {analysis path} $models {
      if {[dict exists $arcs $analysis $port]} {
        lappend faults "$port is constant but has [llength [dict get $arcs $analysis $port]] arcs in [file tail $path]"
      }
    }
    incr constants
    continue
  }

  # Flat figures: setup and hold at inputs, clock-to-output at outputs
  set flat {}
  foreach edge {rise fall} {
    set late  [get_property [get_ports $port] slack_max_$edge]
    set early [get_property [get_ports $port] slack_min_$edge]
    if {![finite $late] || ![finite $early]} {
      lappend faults "$port has no flat $edge path"
      continue
    }
    if {$kind eq "input"} {
      lappend flat [list setup_rising $edge late  [expr {$period - $late}]]
      lappend flat [list hold_rising  $edge early [expr {-$early}]]
    } else {
      lappend flat [list rising_edge  $edge late  [expr {$period - $late}]]
      lappend flat [list rising_edge  $edge early $early]
    }
  }

  # The timer indexes an output's arcs by the net's whole capacitance, the
  # model pin's own (the wire inside the block) with the outside load. Run
  # 16's slow model differed from the flat timing by up to 45 ps on
  # s_axi_rdata while the load alone was looked up.
  set outside [expr {[dict exists $port_load $port] ? [dict get $port_load $port] : 0.0}]
  foreach figure $flat {
    lassign $figure type edge analysis value
    set path [dict get $models $analysis]
    set model [file tail $path]
    set load $outside
    if {$kind eq "output" && [dict exists $pin_capacitance $path $port]} {
      set load [expr {$load + [dict get $pin_capacitance $path $port]}]
    }
    set port_arcs [expr {[dict exists $arcs $analysis $port] ? [dict get $arcs $analysis $port] : {}}]
    set found {}
    foreach arc $port_arcs {
      if {[dict get $arc type] eq $type && [dict get $arc related] eq $clock && [dict get $arc $edge] ne ""} {
        lappend found [table_value [dict get $arc $edge] $load]
      }
    }
    if {![llength $found]} {
      lappend faults "$port has no $type $edge arc from $clock in $model"
      continue
    }
    # A timer keeps the first of several arcs between the same pins with the
    # same type and drops the others, so a second arc is never read.
    if {[llength $found] > 1} {
      lappend faults "$port has [llength $found] $type $edge arcs from $clock in $model"
      continue
    }
    incr compared
    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $port $type $edge $analysis $found $value]
    set text [format "%s %s %s %s: model %.4f, flat %.4f ns" $port $type $edge $analysis $found $value]
    set difference [expr {$found - $value}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_text $text
    }
    if {abs($difference) > $tolerance} {
      lappend faults $text
    }
  }
}

close $table

set figures [format "%d ports at %s, %d figures compared, %d constant ports, worst difference %+.1f ps (%s), tolerance %.0f ps" \
  [llength $ports] $corner $compared $constants [expr {1000 * $worst}] $worst_text [expr {1000 * $tolerance}]]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  fail "[llength $faults] faults, $figures"
}
puts "check_timing_model: PASS $figures"
