# ----------------------------------------------------------------------------
# ports_bank.sdc : RRAM bank ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Read data, late sense data
set_input_delay {*}$outside -max 4.4 [get_ports bank*_rdata*]
set_input_delay {*}$outside -min 0.0 [get_ports bank*_rdata*]

# Command, address, mask and slice codes
set bank_outputs [get_ports {bank*_addr* bank*_cmd* bank*_mask* bank*_ilim* bank*_wterm*}]
set_output_delay {*}$outside -max 3.5 $bank_outputs
set_output_delay {*}$outside -min 0.0 $bank_outputs
