source flow/lib.tcl
set_thread_count 2

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner $::env(CORNER)
set database $::env(CLOCK_DB)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/clock_report"}]
file mkdir $report_dir

# The design review gives no figure, only a capture flop 0.3 ns late that fails. Late side: that 0.3 ns,
# halved for the macro's typical-only view, less the 0.05 ns hold uncertainty. Early side: the SRAM read
# budget takes about 5.5 ns of the 5.56 ns half cycle, which leaves no more than this ahead of clk1.
set late_limit 0.10
set early_limit 0.10

read_liberties $corner
read_db $database
set_parasitics

# parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "bank_clock: $database, spef $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "bank_clock: $database, placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# both arrivals share the path down to the leaf, so derates would only add pessimism that is not there
unset_timing_derate
sta::worst_slack_cmd max

set clock clk_rd_occ
foreach pin [all_registers -clock_pins] { set register_clock($pin) 1 }

# first registers after a macro's read data, through combinational cells
proc capture_flops {macro} {
    global register_clock sram_masters
    set flops {}
    set pending {}
    foreach pin [get_pins $macro/dout1*] {
        if {[$pin net] ne "NULL"} { lappend pending [$pin net] }
    }
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set instance [$pin instance]
            if {[get_property $instance ref_name] in $sram_masters} continue
            set clock_pin ""
            foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
                if {[info exists register_clock($candidate)]} { set clock_pin $candidate }
            }
            if {$clock_pin ne ""} {
                if {$clock_pin ne $pin} { dict set flops [get_full_name $instance] $clock_pin }
                continue
            }
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                if {[$output net] ne "NULL"} { lappend pending [$output net] }
            }
        }
    }
    return $flops
}

proc active_edge {pin} {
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

puts [format "bank_clock: capture flop clock within %.2f ns before and %.2f ns after clk1 (derived bound)" $early_limit $late_limit]
set table [open $report_dir/bank_clock_${mode}_$corner.tsv w]
puts $table [join {mode corner bank macro clk1_ns flops earliest_ns latest_ns offset_min_ns offset_max_ns status} \t]
set failed 0

set banks {}
foreach macro [get_cells *] {
    if {[get_property $macro ref_name] ni $sram_masters} continue
    set bank [lindex [split [get_full_name $macro] .] 0]
    if {[string match u_bank_* $bank] && $bank ni $banks} { lappend banks $bank }
}
set banks [lsort $banks]
if {[llength $banks] != 4} {
    puts "FAIL bank_clock: [llength $banks] banks found, 4 expected"
    set failed 1
}

foreach bank $banks {
    foreach memory {u_shift_sram u_peak_sram} {
        set macro $bank.$memory.u_macro
        set clk1 [get_pins -quiet $macro/clk1]
        set reference [expr {[llength $clk1] ? [clock_arrival $clk1 $clock rise] : ""}]
        set flops [capture_flops $macro]
        if {$reference eq "" || ![dict size $flops]} {
            puts "FAIL bank_clock: $mode $corner $bank $memory no clk1 arrival or no capture flop ([dict size $flops] found)"
            puts $table [join [list $mode $corner $bank $memory - [dict size $flops] - - - - FAIL] \t]
            set failed 1
            continue
        }

        set arrivals {}
        set unclocked {}
        dict for {flop pin} $flops {
            set edge [active_edge $pin]
            set time [expr {$edge eq "" ? "" : [clock_arrival $pin $clock $edge]}]
            if {$time eq ""} {
                lappend unclocked $flop
            } else {
                lappend arrivals [list $flop $time]
            }
        }
        if {![llength $arrivals]} {
            puts "FAIL bank_clock: $mode $corner $bank $memory no capture flop clocked by $clock"
            puts $table [join [list $mode $corner $bank $memory [format %.4f $reference] 0 - - - - FAIL] \t]
            set failed 1
            continue
        }
        set arrivals [lsort -real -index 1 $arrivals]
        set earliest [lindex $arrivals 0 1]
        set latest [lindex $arrivals end 1]
        set offset_min [expr {$earliest - $reference}]
        set offset_max [expr {$latest - $reference}]
        set pass [expr {$offset_max <= $late_limit && -$offset_min <= $early_limit && ![llength $unclocked]}]
        set status [expr {$pass ? "PASS" : "FAIL"}]
        puts [format "%s bank_clock: %s %s %s %s clk1 %.2f ns, %d capture flops %.2f to %.2f ns, offset %+.2f to %+.2f ns (limit -%.2f to +%.2f)" \
            $status $mode $corner $bank $memory $reference [llength $arrivals] $earliest $latest $offset_min $offset_max \
            $early_limit $late_limit]
        puts $table [join [list $mode $corner $bank $memory [format %.4f $reference] [llength $arrivals] [format %.4f $earliest] \
            [format %.4f $latest] [format %.4f $offset_min] [format %.4f $offset_max] $status] \t]

        if {!$pass} {
            set failed 1
            foreach flop [lrange $unclocked 0 4] { puts "    unclocked by $clock: $flop" }
            puts [format "    latest   %6.2f ns %s" $latest [lindex $arrivals end 0]]
            puts [format "    earliest %6.2f ns %s" $earliest [lindex $arrivals 0 0]]
        }
    }
}
close $table

puts "BANK CLOCK CHECK [expr {$failed ? "FAIL" : "PASS"}] ($mode $corner)"
if {$failed} { exit 1 }
