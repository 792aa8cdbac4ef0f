name,figure,value
gumi_wpc,bench_activity_end_ns,438853
gumi_wpc,bench_activity_start_ns,14803
gumi_wpc,bench_phase_loop_cycles,3
gumi_wpc,bench_throughput_mbps,360
gumi_wpc,cell_area_um2,383836
gumi_wpc,core_area_um2,4.70352e+06
gumi_wpc,die_area_um2,4.79909e+06
gumi_wpc,excepted_endpoints,8496
gumi_wpc,exceptions,30
gumi_wpc,hold_slack_ns,0.082659
gumi_wpc,max_delays_ns,61.11
gumi_wpc,period_ns,11.11
gumi_wpc,power_mw,113.999
gumi_wpc,setup_slack_ns,0.346798
gumi_wpc,synth_cells,39033
gumi_wpc,timed_endpoints,33792
gumi_wpc,wire_length_um,2.5173e+06
