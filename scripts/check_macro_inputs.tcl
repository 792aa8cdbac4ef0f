source flow/lib.tcl
set_thread_count 2

set corner $::env(CORNER)
set database $::env(CHECK_DB)
set limit 0.12

# one corner a session, on that corner's extracted parasitics
read_liberties $corner
read_db $database
set_parasitics
if {![file readable $::env(SPEF)]} { error "macro_inputs: no parasitics $::env(SPEF)" }
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# a slow driver on one pin, for the check's bad input
if {[info exists ::env(DAMAGE)]} {
    set block [ord::get_db_block]
    set macro [$block findInst $::env(DAMAGE)]
    foreach iterm [[[$macro findITerm addr1\[0\]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
            $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
            puts "macro_inputs: [$cell getName] made a clkdlybuf4s50_1"
        }
    }
}

# every data, address, mask and select pin of every macro, constants aside
set count 0
set worst 0.0
set worst_pin none
foreach pin [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match */clk* $name]} continue
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] && [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
}
if {$count == 0} { error "macro_inputs: no macro input pins found" }
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s macro_inputs: %s %d pins, worst %.3f ns at %s (limit %.2f)" $verdict $corner $count $worst $worst_pin $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
