source flow/lib.tcl
read_stage scan ss_100C_1v60
read_sdc constraints/flow.sdc

set_routing_layers -signal met1-$max_signal_layer -clock met3-$max_signal_layer
set_global_routing_layer_adjustment met1-$max_signal_layer 0.2
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells {string cat */ $pattern}]]

# port buffers, so that the wide test and reset nets are repaired from a cell and not from the port
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# macro pins: a buffer in front of every input but the clocks, so that the transition at the pin
# stays near the range of the macro's tables, and the capture flop of each read data bit in front
# of its pin; both are fixed through global placement and placed as usual afterwards
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_cells {}
proc macro_pin_location {macro iterm width height} {
    global macro_halo dbu row_height
    set outline [$macro getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round(($macro_halo + 2.0) * $dbu)}]
    set sides [list \
        [expr {$x - [$outline xMin]}] left [expr {[$outline xMax] - $x}] right \
        [expr {$y - [$outline yMin]}] bottom [expr {[$outline yMax] - $y}] top]
    set side [lindex [lsort -stride 2 -integer -index 0 $sides] 1]
    switch $side {
        left   { set x [expr {[$outline xMin] - $gap - $width}]; set y [expr {$y - $height / 2}] }
        right  { set x [expr {[$outline xMax] + $gap}]; set y [expr {$y - $height / 2}] }
        bottom { set x [expr {$x - $width / 2}]; set y [expr {[$outline yMin] - $gap - $height}] }
        top    { set x [expr {$x - $width / 2}]; set y [expr {[$outline yMax] + $gap}] }
    }
    set y [expr {($y / $row_height) * $row_height}]
    return [list $x $y]
}
set index 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || [string match clk* $pin]} continue
        if {[string match dout1* $pin]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} continue
                set flop [$load getInst]
                set master [$flop getMaster]
                $flop setLocation {*}[macro_pin_location $macro $iterm [$master getWidth] [$master getHeight]]
                $flop setPlacementStatus FIRM
                lappend pin_cells $flop
            }
        } elseif {[$iterm isInputSignal]} {
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
            }
            if {$tied} continue
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
            lassign [macro_pin_location $macro $iterm [$master getWidth] [$master getHeight]] x y
            # insert_buffer numbers the names that it is given
            set buffer [insert_buffer -load_pins [list [$macro getName]/$pin] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_input_buffer_ -net_name macro_input_net_]
            set buffer [$block findInst [get_full_name $buffer]]
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            lappend pin_cells $buffer
            incr index
        }
    }
}
puts "place_global: $index macro input buffers and [expr {[llength $pin_cells] - $index}] capture flops at their pins"

# wirelength-driven: each timing-driven pass runs repair_design inside the placer, over
# seven minutes at this size, and routability mode reads the macros as congestion and
# inflates every cell; timing is repaired once cells have places
global_placement -density $place_density -pad_left 1 -pad_right 1

foreach inst $pin_cells { $inst setPlacementStatus PLACED }

# nets of thousands of loads (scan enable, resets) get a buffer tree by location,
# on which repair_design takes minutes instead of hours
foreach net [wide_nets $wide_net_loads] {
    puts "place_global: [$net getName] buffered in [buffer_wide_net $net $wide_net_fanout] levels"
}
connect_supplies

source flow/scan_stitch.tcl

# ports that the stitch added, and inputs under case analysis, which buffer_ports skips,
# get a buffer at the pin; clock ports get theirs with the clock trees
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$bterm getName] in {clk_rd clk_wr clk_reg scan_clk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match *__buf_* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    set loads [llength [$net getITerms]]
    if {$loads == 0 || (!$bare && $loads == 1)} continue
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name [regsub -all {[][]} [$bterm getName] _]_port_buffer \
        -net_name [regsub -all {[][]} [$bterm getName] _]_port_net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "place_global: buffer at port [$bterm getName]"
}
connect_supplies
save_stage place_global
