# ----------------------------------------------------------------------------
# ports_scan.sdc : scan pins outside scan shift
# ----------------------------------------------------------------------------

# Outside shift the chains sit on the core registers, and scan_in and
# scan_out carry no function. Their pins take 45 % of the core period on clk,
# so the chain ends are timed like any other port register.
set outside [at_mean_arrival clk]
set budget  [expr {0.45 * 8.695}]

set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0.0     $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]
