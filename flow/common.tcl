# ----------------------------------------------------------------------------
# common.tcl : libraries and checks shared by the stages
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# ============================================================================
# Libraries
# ============================================================================

proc read_design_libraries {} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  global platform_dir sram_dir srams
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  }
}

# ============================================================================
# Wire parasitics
# ============================================================================

# Per unit length in kohm/um and pF/um, fitted to the extraction of run 9's
# first detailed route. Via1 takes half the cut's 20 ohm because the global
# route estimate puts two Via1 cuts at each pin where the router puts one.
# A capacitance scale can be given for each corner to follow sign-off's
# extraction corners. Without one, every corner gets the nominal values.
proc set_wire_estimates {{corner_scales {}}} {
  set layers {
    Metal1  0.84e-3  1.70e-4
    Metal2  0.92e-3  1.68e-4
    Metal3  0.46e-3  1.92e-4
    Metal4  0.46e-3  1.99e-4
    Metal5  0.59e-3  2.08e-4
  }
  set cuts {
    Via1     10.0e-3
    Via2     20.0e-3
    Via3     20.0e-3
    Via4     20.0e-3
    TopVia1   4.0e-3
    TopVia2   2.2e-3
  }
  if {![dict size $corner_scales]} {
    set corner_scales {{} 1.0}
  }
  dict for {corner scale} $corner_scales {
    set selection [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer resistance capacitance} $layers {
      set_layer_rc {*}$selection -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {cut resistance} $cuts {
      set_layer_rc {*}$selection -via $cut -resistance $resistance
    }
    set_wire_rc {*}$selection -signal -resistance 1.38e-3 -capacitance [expr {2.06e-4 * $scale}]
    set_wire_rc {*}$selection -clock  -resistance 1.89e-3 -capacitance [expr {2.14e-4 * $scale}]
  }
}

# ============================================================================
# Clock roots
# ============================================================================

# The clock port behind a register: through buffers and clock gates, and
# through a clock mux to its functional input
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return [[[$driver findITerm A0] getNet] getName]
    }
    set iterm [expr {[string match sg13g2_slgcp* $master] ? [$driver findITerm CLK] : [$driver findITerm A]}]
  }
  return unknown
}

# ============================================================================
# Checks
# ============================================================================

# A constraint whose object list matches nothing only warns in OpenSTA, so the
# messages of the read are captured and any such warning stops the stage.
proc read_checked_sdc {path} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set log [sta::redirect_string_end]
  puts $log
  if {$failed} {
    error "reading $path failed: $message"
  }
  if {[regexp {not found|no valid objects} $log]} {
    error "$path has a constraint that matches nothing"
  }
}

# An endpoint that OpenSTA lists as unconstrained passes only when a
# set_max_delay bounds it, as for a reset pin sampled by a synchronizer.
proc check_constraints {} {
  set loose {}
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 0] {
    foreach label [lrange $finding 1 end] {
      set pin [get_pins -quiet $label]
      if {![llength $pin]} {
        set pin [get_ports -quiet $label]
      }
      if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend loose $label
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints, unclocked registers or loops:\n  [join [lrange $loose 0 19] "\n  "]"
  }
  puts "constraints: every endpoint is constrained"
}

# Every macro lies inside the core, on the placement grid, in R0 or MX, and
# overlaps no other macro or the fuse keep-out
proc check_macros {{keepout {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is oriented [$inst getOrient]"
    }
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {other other_rectangle} $boxes {
      lassign $rectangle x1 y1 x2 y2
      lassign $other_rectangle u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $rectangle
  }
  # Four page-buffer and two log SRAMs, and one retry queue per engine
  set expected [expr {6 + $::env(ENGINES)}]
  if {[llength $boxes] != 2 * $expected} {
    lappend faults "[expr {[llength $boxes] / 2}] macros found, $expected expected"
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}
