# clocks at the pins
set fast_period 11.11
set slow_period 50.0
create_clock -name clk_rd -period $fast_period [get_ports clk_rd]
create_clock -name clk_wr -period $fast_period [get_ports clk_wr]
create_clock -name clk_reg -period $slow_period [get_ports clk_reg]
create_clock -name scan_clk -period $slow_period [get_ports scan_clk]

# the clk_rd controller passes clk_rd in this mode
create_generated_clock -name clk_rd_occ -source [get_ports clk_rd] -combinational \
    [get_pins -of_objects [get_nets clk_rd_occ] -filter "direction == output"]

# the clk_wr controller passes clk_wr in this mode
create_generated_clock -name clk_wr_occ -source [get_ports clk_wr] -combinational \
    [get_pins -of_objects [get_nets clk_wr_occ] -filter "direction == output"]

# functional mode: test logic off
set_case_analysis 0 [get_ports test_mode]
# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# selects a capture controller, unused outside test mode
set_case_analysis 0 [get_ports test_occ_sel]

set reg_clock clk_reg
set scan_clocks [list clk_rd_occ clk_wr_occ $reg_clock]
source constraints/environment.sdc
source constraints/fast_ports.sdc
source constraints/interface.sdc

# scan_in ports reach only SCD pins, which scan_en = 0 deselects, so no scan data is captured in this mode
set_false_path -setup -from [get_ports {scan_in[*]}]
