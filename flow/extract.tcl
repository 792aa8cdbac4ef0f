source flow/lib.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_stage $stage {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# The kit's extraction rules for each corner: the maximum at the slow corner and the minimum at
# the fast one, with the cut resistances of the kit's technology LEF (the platform's LEF has none).
# Extraction changes the wires in memory, so this session saves no database, and each corner is
# extracted in a session of its own.
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set technology [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
set cuts 0
foreach line [split [read $technology] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms] && [string match *CUT* [[[ord::get_db_tech] findLayer $layer] getType]]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
    }
}
close $technology
if {$cuts != 5} { error "extract: $cuts cut resistances read from the kit's technology LEF, 5 expected" }
define_process_corner -ext_model_index 0 [dict get $rules $corner]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $build/${stage}_$corner.spef

# once both corners are extracted, the flow's timing on them
set loaded {ss_100C_1v60 ff_n40C_1v95}
if {[lsearch -exact [lmap c $loaded { file exists $build/${stage}_$c.spef }] 0] >= 0} exit
foreach spef_corner $loaded {
    read_spef -corner $spef_corner $build/${stage}_$spef_corner.spef
}
set summary [open $reports/${stage}_extracted.txt w]
foreach scene_corner $loaded {
    foreach {side label} {max setup min hold} {
        set scene [sta::find_scene $scene_corner]
        puts $summary [format "flow %-13s %-5s wns %8.3f ns tns %10.3f ns" $scene_corner $label \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $summary
puts [read [open $reports/${stage}_extracted.txt]]
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
