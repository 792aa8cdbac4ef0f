source flow/lib.tcl
set failures 0
proc result {name ok {detail ""}} {
    puts [format "%s  %s%s" [expr {$ok ? "PASS" : "FAIL"}] $name [expr {$ok || $detail eq "" ? "" : ": $detail"}]]
    if {!$ok} { incr ::failures }
}

set mode $::env(CI_MODE)
read_stage place_global ss_100C_1v60
set block [ord::get_db_block]

# constraints: the mode's SDC read without a warning, every endpoint constrained
set sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "constraints/$mode.sdc"}]
tee -variable messages -quiet [list read_sdc $sdc]
set warnings [lsearch -all -inline -regexp [split $messages "\n"] {(WARNING|ERROR) STA-}]
result "$sdc read cleanly" [expr {![llength $warnings]}] [join $warnings "; "]
tee -variable messages -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
set lines [lsearch -all -inline -regexp [split $messages "\n"] {\S}]
result "$mode: check_setup clean" [expr {![llength $lines]}] [join [lrange $lines 0 5] "; "]

# check_setup passes an output port without a delay, so output ports and register data pins
# are also looked for among the unconstrained path ends; the flow's own SDC leaves the test
# inputs free, and the clock groups cut their paths into the fast domains, so it is left out
if {$mode ne "flow"} {
    tee -variable messages -quiet { report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000 }
    set ends [lsearch -all -inline -regexp [split $messages "\n"] {(\(output\)|/(D|SCD|SCE|RESET_B|SET_B|GATE) \(|/(din|addr|wmask|csb|web)[0-9])}]
    result "$mode: every endpoint constrained" [expr {![llength $ends]}] [join [lmap line [lrange $ends 0 5] {lindex $line 0}] ", "]
}
if {$mode ne "flow"} {
    puts "CI $mode [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures > 0}]
}
set dbu [$block getDbUnitsPerMicron]

# macros: inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set outside {}
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend off_grid [$inst getName] }
}
set overlaps {}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
result "[llength $macros] macros inside the core" [expr {[llength $macros] == 8 && ![llength $outside]}] [join $outside]
result "macros on the manufacturing grid" [expr {![llength $off_grid]}] [join $off_grid]
result "macros apart" [expr {![llength $overlaps]}] [join $overlaps]

# supplies: every supply pin on its net, and each grid whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} { incr open_pins }
    }
}
result "supply pins connected" [expr {$open_pins == 0}] "$open_pins open"
# cells are not on their rows yet, so the grid is judged with its fixed cells only
foreach net {VDD VSS} {
    result "grid $net" [expr {![catch {check_power_grid -net $net -floorplanning} message]}] $message
}

puts "CI $mode [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
