# ----------------------------------------------------------------------------
# nvmc_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

source $constraints/clock_tck.sdc

# ============================================================================
# Mode
# ============================================================================

# Both clock muxes select tck, so tck clocks every register in the block
set_case_analysis 1 [get_ports scan_mode]

# Scan flops take scan_in and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]

# The tester holds the three resets inactive for the whole of a shift, so
# their pins are constant here and give no recovery or removal check. Reset
# timing is judged in func and mbist, where the pins toggle.
set_case_analysis 1 [get_ports {rst_n lite_rst_n trst_n}]

# ============================================================================
# Ports
# ============================================================================

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_shift.sdc
