# ----------------------------------------------------------------------------
# ports_shift.sdc : every pin on tck in scan shift
# ----------------------------------------------------------------------------

# The tester drives and samples every pin on tck, with 45 % of its period
# outside, and holds the resets inactive while it shifts.
set outside [at_mean_arrival tck]

set shift_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 18.0 $shift_inputs
set_input_delay  {*}$outside -min 0.0  $shift_inputs
set_output_delay {*}$outside -max 18.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
