source flow/lib.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner in each session, as sign-off times it. With several corners loaded, the generated
# clocks of the controllers take latencies from more than one corner and hold reads wrong.
read_stage $stage $corner
set ::clock_tree_built 1

# parasitics before the SDC, whose port budgets take their reference register from the clock
# arrivals, and again after it
read_spef $build/${stage}_$corner.spef
read_sdc constraints/$mode.sdc
read_spef $build/${stage}_$corner.spef

set scene [sta::find_scene $corner]
set summary [open $reports/${stage}_${mode}_$corner.txt w]
puts $summary "setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
puts $summary "setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
puts $summary "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators -max_count 100000
    puts $summary "$check [regexp -all {VIOLATED} [sta::redirect_string_end]]"
}
close $summary
puts [read [open $reports/${stage}_${mode}_$corner.txt]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/${stage}_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/${stage}_${mode}_${corner}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_${mode}_${corner}_electrical.txt
