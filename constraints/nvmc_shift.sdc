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

# ============================================================================
# Ports
# ============================================================================

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_shift.sdc
