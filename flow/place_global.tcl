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
save_stage place_global
