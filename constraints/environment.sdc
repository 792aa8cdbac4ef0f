# board environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# clock margins
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so their delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew limit
set_max_transition 1.0 [current_design]
# the SRAM inputs, whose 0.04 ns limit no cell meets, are held to the specification's 0.12 ns by a
# buffer at each pin; the timer takes no pins in set_max_transition, so the flow's copies of the
# views carry that limit and an own check reads it

source /opt/signoff/sdc.tcl
