name,figure,value
gumi_wpc,bench_activity_end_ns,438853
gumi_wpc,bench_activity_start_ns,14803
gumi_wpc,bench_phase_loop_cycles,3
gumi_wpc,bench_throughput_mbps,360
gumi_wpc,cell_area_um2,398757
gumi_wpc,core_area_um2,4.70352e+06
gumi_wpc,die_area_um2,4.79909e+06
gumi_wpc,excepted_endpoints,8356
gumi_wpc,exceptions,30
gumi_wpc,hold_slack_ns,0.089018
gumi_wpc,max_delays_ns,61.11
gumi_wpc,period_ns,11.11
gumi_wpc,power_mw,117.562
gumi_wpc,setup_slack_ns,0.251003
gumi_wpc,synth_cells,39315
gumi_wpc,timed_endpoints,33722
gumi_wpc,wire_length_um,2.87694e+06
