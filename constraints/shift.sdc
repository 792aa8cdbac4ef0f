# clocks at the pins, all at the tester's rate
set fast_period 50.0
set slow_period 50.0
create_clock -name clk_rd -period $fast_period [get_ports clk_rd]
create_clock -name clk_wr -period $fast_period [get_ports clk_wr]
create_clock -name clk_reg -period $slow_period [get_ports clk_reg]
create_clock -name scan_clk -period $slow_period [get_ports scan_clk]

# the clk_rd controller passes scan_clk in this mode
create_generated_clock -name clk_rd_occ -source [get_ports scan_clk] -combinational \
    [get_pins -of_objects [get_nets clk_rd_occ] -filter "direction == output"]

# the clk_wr controller passes scan_clk in this mode
create_generated_clock -name clk_wr_occ -source [get_ports scan_clk] -combinational \
    [get_pins -of_objects [get_nets clk_wr_occ] -filter "direction == output"]

# shift: test clocking
set_case_analysis 1 [get_ports test_mode]
# shift: the chains load through SCD
set_case_analysis 1 [get_ports scan_en]
# the capture controller choice does not matter in shift
set_case_analysis 0 [get_ports test_occ_sel]

set reg_clock scan_clk
set scan_clocks [list clk_rd_occ clk_wr_occ $reg_clock]
source constraints/environment.sdc

# sample and write buses, against their domains' mean arrival
set_input_delay {*}[at_mean_arrival clk_rd_occ] -max 25.0 [get_ports {rd_sample[*] rd_valid}]
set_input_delay {*}[at_mean_arrival clk_rd_occ] -min 0.0 [get_ports {rd_sample[*] rd_valid}]
set_output_delay {*}[at_mean_arrival clk_wr_occ] -max 25.0 [get_ports {wr_gate wr_nrz[*] wr_precomp[*] wr_overshoot[*]}]
set_output_delay {*}[at_mean_arrival clk_wr_occ] -min 0.0 [get_ports {wr_gate wr_nrz[*] wr_precomp[*] wr_overshoot[*]}]

source constraints/interface.sdc
