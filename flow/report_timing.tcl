source flow/lib.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set prefix [expr {$stage eq "placed" ? "place" : $stage}]
read_stage $stage {ss_100C_1v60 ff_n40C_1v95}
if {$stage ne "placed"} { set ::clock_tree_built 1 }
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# worst paths at the slow corner, ideal clocks
report_checks -path_delay max -scenes ss_100C_1v60 -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/${prefix}_${mode}_setup.txt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -format end > $reports/${prefix}_${mode}_groups.txt
set summary [open $reports/${prefix}_${mode}.txt w]
foreach {corner side} {ss_100C_1v60 max ff_n40C_1v95 min} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s %-13s %-5s wns %8.3f ns tns %10.3f ns" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
puts [read [open $reports/${prefix}_${mode}.txt]]
