# ----------------------------------------------------------------------------
# ports_axi.sdc : AXI4 data slave
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$outside -max 4.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 4.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
