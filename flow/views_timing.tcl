# ----------------------------------------------------------------------------
# views_timing.tcl : boundary timing model of one corner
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
# drivers. A driving cell on the clock port is counted into every arc, by
# about 0.19 ns at typ on this block.
set handle [open $views_dir/nvmc_func.sdc]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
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
# Model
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

set header [list \
  "/* nvmc_$corner.lib : boundary timing of nvmc at $signoff_corner" \
  " *" \
  " * Written by flow/views_timing.tcl from the routed and extracted final" \
  " * database in func mode, without port drivers and without OCV derates." \
  " * It does not cover mbist (memory BIST at core speed) or shift (scan" \
  " * shift on tck), whose constraints are nvmc_mbist.sdc and nvmc_shift.sdc." \
  " */" ""]
set handle [open $views_dir/nvmc_$corner.lib w]
puts -nonewline $handle [join $header "\n"]
puts -nonewline $handle $text
close $handle
