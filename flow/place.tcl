source flow/lib.tcl
read_stage place_global ss_100C_1v60
read_sdc constraints/flow.sdc

set_routing_layers -signal met1-$max_signal_layer -clock met3-$max_signal_layer
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# setup on ideal clocks, with wire capacitance as the routed block extracts it
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# the fixed controller cells may have been resized, so they are legalized with the rest and fixed again
set controllers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend controllers $inst
    }
}
detailed_placement
foreach inst $controllers { $inst setPlacementStatus FIRM }
optimize_mirroring
check_placement -verbose
connect_supplies
foreach net {VDD VSS} { check_power_grid -net $net }
save_stage placed

# timing at placement, ideal clocks, slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 5 -format end > $reports/place_groups.txt
set summary [open $reports/place_timing.txt w]
puts $summary [format "ss_100C_1v60 setup wns %.3f ns tns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [read [open $reports/place_timing.txt]]
report_design_area

