# ----------------------------------------------------------------------------
# synth.tcl : synthesis to the IHP slow corner
# ----------------------------------------------------------------------------

yosys -import

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_lib   $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir    $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set top        $::env(TOP)
set engines    $::env(ENGINES)
set units_only [expr {[info exists ::env(UNITS_ONLY)] && $::env(UNITS_ONLY)}]

set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Clock gates and the scan-enable gate are instantiated in the RTL, and the
# 2x flop is slower than the 1x at the same load.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ============================================================================
# Read
# ============================================================================

read_liberty -lib $slow_lib
foreach sram $srams {
  read_liberty -lib $sram_dir/${sram}_slow_1p08V_125C.lib
}

# The front end flattens the design unless the per-unit count asks for the
# hierarchy. Clock gates and clock muxes are kit cells in the RTL and stay.
set hierarchy_args [expr {$units_only ? "--keep-hierarchy" : ""}]
# Assertions and prints are for simulation only
read_slang --top $top -G ENGINES=$engines --ignore-assertions {*}$hierarchy_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
delete {t:$print}

# ============================================================================
# Cell count by unit
# ============================================================================

if {$units_only} {
  synth -top $top
  dfflibmap -liberty $slow_lib {*}$dont_use_args
  abc -liberty $slow_lib {*}$dont_use_args
  opt_clean -purge
  tee -o $report_dir/synth_units.rpt stat -liberty $slow_lib
  exit
}

# ============================================================================
# Flat synthesis
# ============================================================================

# State machines keep the encoding that the RTL gives them. With Yosys's
# one-hot recoding, sign-off's rtl check found 1 output and 1,353 register
# next states of run 16's netlist different from the RTL (starting at the
# recoded collar, test engine and TAP state registers) while equiv and
# gatesim passed; the same RTL synthesised with -nofsm passed the rtl check
# on all 27,018 compare points, 2 of them on random cycles. Whether the
# recoded netlist differed in a reachable state was not decided.
synth -top $top -flatten -nofsm
opt -purge

# Register cells take the names of the registers
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# ABC's area script maps for delay and gives faster logic here than the
# speed script. The buffers it inserts are removed at the floorplan.
set constraint_file $out_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args \
  -constr $constraint_file -D 8695

setundef -zero
splitnets
opt_clean -purge

# Ties and feed-through buffers
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $report_dir/synth_check.rpt check
tee -o $report_dir/synth_stat.rpt stat -liberty $slow_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
