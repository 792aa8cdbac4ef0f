source flow/lib.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_stage $stage {ss_100C_1v60}
if {$stage ne "placed"} { set ::clock_tree_built 1 }
read_sdc constraints/$mode.sdc
if {[file exists $build/${stage}_ss_100C_1v60.spef]} {
    read_spef -corner ss_100C_1v60 $build/${stage}_ss_100C_1v60.spef
    set source "extracted"
} elseif {$stage eq "placed"} {
    estimate_parasitics -placement
    set source "placement"
} else {
    estimate_parasitics -global_routing
    set source "global route"
}

# unit of a pin: the first level of its instance name, so top-level registers keep their bus name
proc unit {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    set name [expr {[llength $cell] ? [get_full_name $cell] : [get_full_name $pin]}]
    return [lindex [split [regsub {\[.*} $name {}] .] 0]
}

# the worst setup paths grouped by start and end unit
set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 99]
foreach path $paths {
    set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
set out [open $reports/${stage}_${mode}_path_units.txt w]
puts $out "$mode, ss_100C_1v60, $source parasitics: the [llength $paths] worst setup endpoints by start and end unit"
puts $out [format "%-50s %6s %10s" "start -> end" paths "worst ns"]
foreach key [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
    lassign [dict get $groups $key] count worst
    puts $out [format "%-50s %6d %10.3f" $key $count $worst]
}
close $out
puts [read [open $reports/${stage}_${mode}_path_units.txt]]
