# Turns the setup arc of s_axi_awvalid into a pulse-width check, so that the
# port is left without a setup arc
/pin("s_axi_awvalid")/,/pin("/{
  /timing_type : setup_rising;/s/setup_rising/min_pulse_width/
}
