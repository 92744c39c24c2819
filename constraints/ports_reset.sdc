# ----------------------------------------------------------------------------
# ports_reset.sdc : asynchronous reset pins
# ----------------------------------------------------------------------------

set reset_pins [get_ports {rst_n lite_rst_n trst_n}]

# Each reset is asserted at any time and released through a two-stage
# synchronizer of its own clock, so its pin carries no input delay. The pin is
# bounded by one core period to its synchronizer and clear pins instead.
set_max_delay 8.695 -ignore_clock_latency -from $reset_pins

# The synchronizer takes any arrival time, so no hold check applies.
set_false_path -hold -from $reset_pins
