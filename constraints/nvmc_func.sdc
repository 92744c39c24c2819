# ----------------------------------------------------------------------------
# nvmc_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

source $constraints/clock_clk.sdc
source $constraints/clock_lite_clk.sdc
source $constraints/clock_tck.sdc

# ============================================================================
# Mode
# ============================================================================

# Both clock muxes select clk and lite_clk, so tck reaches only the TAP tree
set_case_analysis 0 [get_ports scan_mode]

# Clock gates and scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports
# ============================================================================

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_bank.sdc
source $constraints/ports_axi.sdc
source $constraints/ports_axil.sdc
source $constraints/ports_tap.sdc
source $constraints/ports_scan.sdc
source $constraints/ports_reset.sdc

# ============================================================================
# Crossings
# ============================================================================

source $constraints/crossings_tck.sdc
