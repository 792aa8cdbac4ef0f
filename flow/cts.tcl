source flow/lib.tcl
read_stage placed {ss_100C_1v60 ff_n40C_1v95}
read_sdc constraints/flow.sdc

set_routing_layers -signal met1-$max_signal_layer -clock met3-$max_signal_layer
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# trees below the controllers; the controller cells stay where the floorplan fixed them
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# delay cells serve hold repair only; synthesis and setup repair leave them out
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd1_1 */sky130_fd_sc_hd__dlygate4sd3_1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
connect_supplies
save_stage cts

# timing after the tree, both corners, propagated clocks
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
set summary [open $reports/cts_timing.txt w]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach {side label} {max setup min hold} {
        set scene [sta::find_scene $corner]
        puts $summary [format "flow %-13s %-5s wns %8.3f ns tns %10.3f ns" $corner $label \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $summary
puts [read [open $reports/cts_timing.txt]]
report_design_area
