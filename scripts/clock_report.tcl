source flow/lib.tcl
set_thread_count 2

set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(CLOCK_DB)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/clock_report"}]
file mkdir $report_dir

set insertion_limit 3.5
set skew_limit 0.6

# one corner per session, because a generated clock's source latency mixes corners when several are loaded
read_liberties $corner
read_db $database
set_parasitics

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "spef $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics [expr {$routed ? "placement estimate (database is routed, no SPEF given)" : "placement estimate"}]
}
puts "clock_report: $database, $parasitics"

# the port budgets in the mode constraints follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# the budgets are the tree's own delays, so the mode's on-chip variation derates are taken out
unset_timing_derate
sta::worst_slack_cmd max

# domains: root net and the clock that reaches it in each mode
set domains {
    clk_rd_occ   {func clk_rd_occ capture clk_rd_occ shift clk_rd_occ}
    clk_wr_occ   {func clk_wr_occ capture clk_wr_occ shift clk_wr_occ}
    clk_reg_core {func clk_reg capture scan_clk shift scan_clk}
}

foreach pin [all_registers -clock_pins] { set register_clock($pin) 1 }

# clock pins of registers and macros below a net, through buffers, inverters and clock gates
proc sinks_below {net_name} {
    global register_clock sram_masters
    set sinks {}
    set pending [get_nets $net_name]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set instance [$pin instance]
            if {[get_property $instance ref_name] in $sram_masters} {
                if {[string match clk* [get_property $pin lib_pin_name]]} { lappend sinks $pin }
                continue
            }
            if {[info exists register_clock($pin)] && ![string match *dlclkp* [get_property $instance ref_name]]} {
                lappend sinks $pin
                continue
            }
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                if {[$output net] ne "NULL"} { lappend pending [$output net] }
            }
        }
    }
    return $sinks
}

# clocked edge of a sink: the macros' ports sample address and write data at the rise of clk0 and clk1
proc active_edge {pin} {
    global sram_masters
    if {[get_property [$pin instance] ref_name] in $sram_masters} { return rise }
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# latest arrival of a clock at a pin, in ns from the clock's edge at its port
proc clock_arrival {pin clock edge} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne $clock} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

set summary [open $report_dir/clock_report_${mode}_$corner.tsv w]
puts $summary [join {mode corner domain clock sinks insertion_ns earliest_ns skew_ns unclocked status} \t]
set detail [open $report_dir/clock_sinks_${mode}_$corner.tsv w]
puts $detail [join {mode corner domain clock edge pin arrival_ns} \t]
set failed 0

foreach {domain clocks} $domains {
    set clock [dict get $clocks $mode]
    set sinks [sinks_below $domain]
    set arrivals {}
    set unclocked {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set edge [active_edge $pin]
        set time [expr {$edge eq "" ? "" : [clock_arrival $pin $clock $edge]}]
        if {$time eq ""} {
            lappend unclocked $name
            continue
        }
        lappend arrivals [list $name $time]
        puts $detail [join [list $mode $corner $domain $clock $edge $name [format %.4f $time]] \t]
    }

    if {![llength $arrivals]} {
        puts "FAIL clock_report: $mode $corner $domain no sink reached by $clock"
        puts $summary [join [list $mode $corner $domain $clock 0 - - - [llength $unclocked] FAIL] \t]
        set failed 1
        continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set earliest [lindex $arrivals 0 1]
    set insertion [lindex $arrivals end 1]
    set skew [expr {$insertion - $earliest}]
    set pass [expr {$insertion <= $insertion_limit && $skew <= $skew_limit && ![llength $unclocked]}]
    set status [expr {$pass ? "PASS" : "FAIL"}]
    puts [format "%s clock_report: %s %s %s insertion %.2f ns (limit %.1f) skew %.2f ns (limit %.1f), %d sinks" \
        $status $mode $corner $domain $insertion $insertion_limit $skew $skew_limit [llength $arrivals]]
    puts $summary [join [list $mode $corner $domain $clock [llength $arrivals] [format %.4f $insertion] \
        [format %.4f $earliest] [format %.4f $skew] [llength $unclocked] $status] \t]

    if {!$pass} {
        set failed 1
        foreach name [lrange $unclocked 0 4] { puts "    unclocked by $clock: $name" }
        foreach sink [lreverse [lrange $arrivals end-4 end]] { puts [format "    latest   %6.2f ns %s" [lindex $sink 1] [lindex $sink 0]] }
        foreach sink [lrange $arrivals 0 2] { puts [format "    earliest %6.2f ns %s" [lindex $sink 1] [lindex $sink 0]] }
    }
}
close $summary
close $detail

if {$failed} { exit 1 }
