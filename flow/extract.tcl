source flow/lib.tcl
set stage $::env(STAGE)
read_stage $stage {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# extraction changes the wires in memory, so this session saves no database
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef

# both corners take the nominal extraction, so these figures sit between sign-off's corners
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $build/$stage.spef
}
set summary [open $reports/${stage}_extracted.txt w]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach {side label} {max setup min hold} {
        set scene [sta::find_scene $corner]
        puts $summary [format "flow %-13s %-5s wns %8.3f ns tns %10.3f ns" $corner $label \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $summary
puts [read [open $reports/${stage}_extracted.txt]]
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
