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

# wirelength-driven: each timing-driven pass runs repair_design inside the placer, over
# seven minutes at this size, and routability mode reads the macros as congestion and
# inflates every cell; timing is repaired once cells have places
global_placement -density $place_density -pad_left 1 -pad_right 1

# nets of thousands of loads (scan enable, resets) get a buffer tree by location,
# on which repair_design takes minutes instead of hours
foreach net [wide_nets $wide_net_loads] {
    puts "place_global: [$net getName] buffered in [buffer_wide_net $net $wide_net_fanout] levels"
}
connect_supplies

source flow/scan_stitch.tcl

# ports that the stitch added, and inputs under case analysis, which buffer_ports skips,
# get a buffer at the pin; clock ports get theirs with the clock trees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
