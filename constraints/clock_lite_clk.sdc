# ----------------------------------------------------------------------------
# clock_lite_clk.sdc : register file clock, core clock divided by two
# ----------------------------------------------------------------------------

# lite_clk is divided from clk outside the block and its rising edges meet
# every other clk rising edge at the pins. It is timed synchronous to clk, so
# a crossing in either direction gets one clk period, whichever edge it meets.
create_clock -name lite_clk -period 17.39 -waveform {0.0 8.695} [get_ports lite_clk]
set_clock_uncertainty -setup 0.26 [get_clocks lite_clk]
set_clock_uncertainty -hold  0.05 [get_clocks lite_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks lite_clk]
}
