set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 25.0

# scan flops of each domain, falling-edge flops ahead of rising-edge ones
set domains {clk_rd_occ clk_wr_occ clk_reg}
set flops [dict create]
foreach clock $domains {
    set falling {}
    foreach cell [all_registers -fall_clock $clock -cells] { lappend falling [sta::sta_to_db_inst $cell] }
    dict set flops $clock {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$inst in $falling}]]
    }
}

# chains per domain in proportion to its flops, at least one each
set chains [dict create]
foreach clock $domains { dict set chains $clock 1 }
for {set given [llength $domains]} {$given < $scan_chain_count} {incr given} {
    set best ""
    foreach clock $domains {
        set load [expr {[llength [dict get $flops $clock]] / double([dict get $chains $clock])}]
        if {$best eq "" || $load > $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr chains $best
}

# order of a group: down its west half and up its east half, serpentine in bands,
# so that a chain starts and ends near the north pins
proc band_order {flops band_height direction} {
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set band [lsort -real -index 1 [dict get $bands $key]]
        if {!$east} { set band [lreverse $band] }
        lappend order {*}$band
        set east [expr {!$east}]
    }
    return $order
}

proc chain_order {flops band_height} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order [concat [band_order [lrange $by_x 0 [expr {$half - 1}]] $band_height down] \
        [band_order [lrange $by_x $half end] $band_height up]]
    set falling {}
    set rising {}
    foreach flop $order {
        if {[lindex $flop 3]} { lappend falling $flop } else { lappend rising $flop }
    }
    return [concat $falling $rising]
}

# a chain must not end on a synchronizer's first stage, whose output may then reach scan_out
proc keep_end_off_synchronizer {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::synchronizer_first_stage [[lindex $order $index 0] getName]]} break
    }
    if {$index < 0} { error "chain holds only synchronizer first stages" }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# stripes of the die, west to east, one chain each
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set report [open $build/scan_chains.txt w]
set orders [open $build/scan_order.txt w]
puts $report [format "%-6s %-11s %-7s %-50s %s" chain domain length first last]
set chain 0
foreach clock $domains {
    set members [lsort -real -index 1 [dict get $flops $clock]]
    set count [dict get $chains $clock]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set order [keep_end_off_synchronizer [chain_order [lrange $members $first $last] $band_height]]

        # scan_in, flop to flop on SCD, then scan_out gated by the scan enable
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} { error "[$inst getName] has no Q net" }
            puts $orders "$chain [$inst getName]"
        }
        set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
        set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
        [$gate findITerm A] connect $scan_enable
        [$gate findITerm B] connect $previous
        [$gate findITerm X] connect $out_net
        $gate setLocation {*}[[lindex $order end 0] getLocation]
        $gate setPlacementStatus PLACED

        set line [format "%-6d %-11s %-7d %-50s %s" $chain $clock [llength $order] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
        puts $report $line
        puts "scan chain $line"
        incr chain
    }
}
close $report
close $orders
connect_supplies
