source flow/lib.tcl
set_thread_count 4
set handoff $build/handoff
file mkdir $handoff
read_db $build/eco.odb

# layout
file copy -force $build/eco.gds $handoff/$top.gds

# abstract: every layer that the block uses is obstructed over the whole outline, so the
# supplies are reached only through their met5 pins at the east and west ends of the straps
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# The abstract has no antenna areas, so the top's router would see no gate behind an input
# and could leave a long wire to it unprotected. Each signal pin gets the gate and diffusion
# areas of the cell pins on its net, from the cell and macro LEFs.
set areas {}
foreach lef [list $platform/lef/sky130_fd_sc_hd_merged.lef {*}[glob $build/views/*.lef]] {
    set in [open $lef]
    while {[gets $in line] >= 0} {
        regexp {^MACRO (\S+)} $line -> master
        regexp {^  PIN (\S+)} $line -> pin
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
            dict set areas $master/$pin $kind $value
        }
    }
    close $in
}
set block [ord::get_db_block]
set antenna {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set sums {GATE 0.0 DIFF 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $areas $key]} continue
        dict for {kind value} [dict get $areas $key] {
            dict set sums $kind [expr {[dict get $sums $kind] + $value}]
        }
    }
    dict set antenna [$bterm getName] $sums
}
set in [open $handoff/$top.lef]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $handoff/$top.lef w]
foreach line $lines {
    puts $out $line
    regexp {^  PIN (\S+)} $line -> pin
    if {[regexp {^    USE SIGNAL ;} $line] && [dict exists $antenna $pin]} {
        dict for {kind value} [dict get $antenna $pin] {
            if {$value > 0} { puts $out [format "    ANTENNA%sAREA %.4f ;" $kind $value] }
        }
    }
}
close $out

# netlists
write_verilog $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_pg.v
