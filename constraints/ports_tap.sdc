# ----------------------------------------------------------------------------
# ports_tap.sdc : TAP pins, 45 % of tck outside
# ----------------------------------------------------------------------------

set outside [at_mean_arrival tck]

# tap_tdo leaves on the falling edge of tck and is taken on the next rising
# edge, so its budget inside the block is the remaining 5 % of the period.
set_input_delay  {*}$outside -max 18.0 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$outside -min 0.0  [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 18.0 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0.0  [get_ports tap_tdo]
