# A round makes progress when worst setup at ss, worst hold over the corners or the count of
# slew and capacitance misses at ss improves and none of them gets worse (5 ps of noise allowed).
lassign $argv reports round input seconds
proc read_pairs {file} {
    set channel [open $file]
    set values [dict create]
    foreach line [split [string trim [read $channel]] \n] { dict set values {*}$line }
    close $channel
    return $values
}
proc figures {stage} {
    global reports
    set values [read_pairs $reports/${stage}_func_ss_100C_1v60.txt]
    dict unset values hold_wns
    foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        dict set values hold_$corner [dict get [read_pairs $reports/${stage}_func_$corner.txt] hold_wns]
    }
    dict set values hold [tcl::mathfunc::min {*}[dict values [dict filter $values key hold_*]]]
    dict set values misses [expr {[dict get $values max_slew] + [dict get $values max_capacitance]}]
    return $values
}
set before [figures $input]
set after [figures eco_$round]
set changed [read_pairs $reports/eco_${round}_round.txt]

set better 0
set worse 0
foreach name {setup_wns hold} {
    set old [expr {min([dict get $before $name], 0)}]
    set new [expr {min([dict get $after $name], 0)}]
    if {$new > $old + 0.005} { incr better }
    if {$new < $old - 0.005} { incr worse }
}
if {[dict get $after misses] < [dict get $before misses]} { incr better }
if {[dict get $after misses] > [dict get $before misses]} { incr worse }
set clean [expr {[dict get $after setup_wns] >= 0 && [dict get $after hold] >= 0 && [dict get $after misses] == 0}]
set verdict [expr {$clean ? "clean" : $better && !$worse ? "progress" : "no progress"}]

set table $reports/eco_rounds.txt
set new_table [expr {![file exists $table]}]
set out [open $table a]
if {$new_table} {
    puts $out "round input     nets  cells  setup wns/tns ss     hold ss/tt/ff          slew/cap ss  minutes  verdict"
}
foreach {label values} [list $input $before eco_$round $after] {
    puts $out [format "%-5s %-9s %5d %6d  %7.3f %9.3f  %6.3f %6.3f %6.3f  %5d %5d  %7s  %s" $round $label \
        [dict get $changed nets_changed] [dict get $changed cells_changed] \
        [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_ss_100C_1v60] \
        [dict get $values hold_tt_025C_1v80] [dict get $values hold_ff_n40C_1v95] \
        [dict get $values max_slew] [dict get $values max_capacitance] \
        [expr {$values eq $after ? $seconds / 60 : ""}] [expr {$values eq $after ? $verdict : ""}]]
}
close $out
puts "eco round $round: $verdict"
exit [expr {$verdict eq "progress" ? 0 : 1}]
