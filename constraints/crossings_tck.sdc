# ----------------------------------------------------------------------------
# crossings_tck.sdc : bounds between tck and the core clock
# ----------------------------------------------------------------------------

# TAP requests enter the core through two-stage synchronizers, and the test
# status that the TAP captures is held stable while it is read. Each direction
# is bounded by one core period so the data arrive before the synchronized
# request or capture uses them.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# An asynchronous crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
