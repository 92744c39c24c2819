# ----------------------------------------------------------------------------
# electrical.sdc : port drivers, loads and on-chip variation
# ----------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {bank*_addr* bank*_cmd* bank*_mask* bank*_ilim* bank*_wterm*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
