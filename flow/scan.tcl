source flow/lib.tcl
read_stage pdn ss_100C_1v60
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# flops of the three clock domains; the controllers' own flops run on the ungated
# fast clocks, so they fall outside and stay out of the chains
set domain_flops [dict create]
foreach clock {clk_rd_occ clk_wr_occ clk_reg} {
    foreach cell [all_registers -clock $clock -cells] { dict set domain_flops [[sta::sta_to_db_inst $cell] getName] $clock }
}
set kept 0

# each flop becomes its scan twin with the same name and connections, scan enable on SCE
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> flop]} continue
    set name [$inst getName]
    if {![dict exists $domain_flops $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
    set scan [odb::dbInst_create $block $twin $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} { error "[$twin getName] has no pin $pin" }
        $target connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr swapped [$twin getName]
}
connect_supplies

set report [open $reports/scan_swap.txt w]
dict for {master count} $swapped {
    puts $report [format "%-28s %d" $master $count]
    puts [format "scan %-28s %d" $master $count]
}
puts $report [format "%-28s %d" "controller flops kept" $kept]
close $report
puts "scan controller flops kept: $kept"
save_stage scan
