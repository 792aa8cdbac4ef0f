# floorplan
set utilization 0.46
set aspect 1.6
set die_margin 10.0
set edge_channel 40.0
set inner_channel 60.0
set north_channel 100.0
set middle_channel 120.0
set centre_column_min 200.0
set macro_halo 10.0
set tap_distance 14

# pins
set pin_layer met2
set south_pin_pitch 9.2
set north_pin_pitch 4.6

# routing and power
set max_signal_layer met4
set supply_layer met5

# scan
set scan_chain_count 8
set synchronizer_first_stage *first_stage*

# placement
set place_density 0.5
set wide_net_loads 200
set wide_net_fanout 24
set dont_use_cells {*__probe_* *__probec_* *__lpflow_* *__edf* *__sedf* *__dlclkp* *__dly* *__clkdlybuf*}

# clock trees
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60

# timing repair
set setup_margin 0.05
set hold_margin 0.05
