# sample bus, source-synchronous, from the clk_rd pin
set_input_delay -clock clk_rd -max 4.0 [get_ports {rd_sample[*] rd_valid}]
set_input_delay -clock clk_rd -min 0.5 [get_ports {rd_sample[*] rd_valid}]

# write bus, source-synchronous, at the clk_wr pin
set_output_delay -clock clk_wr -max 4.0 [get_ports {wr_gate wr_nrz[*] wr_precomp[*] wr_overshoot[*]}]
set_output_delay -clock clk_wr -min -0.3 [get_ports {wr_gate wr_nrz[*] wr_precomp[*] wr_overshoot[*]}]
