# ----------------------------------------------------------------------------
# ports_axil.sdc : AXI4-Lite register port and interrupt
# ----------------------------------------------------------------------------

set outside [at_mean_arrival lite_clk]

set axil_inputs  [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

set_input_delay  {*}$outside -max 7.8 $axil_inputs
set_input_delay  {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 7.8 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs
