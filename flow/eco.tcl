source flow/lib.tcl
read_stage final {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set_routing_layers -signal met1-$max_signal_layer -clock met3-$max_signal_layer
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# parasitics extracted from the routed database, each corner in a session of its own, with the
# kit's rules for that corner
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $build/final_$corner.spef
}

# cells and connections before the repairs, to find the nets that must be routed again
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# electrical and timing repair on the routed parasitics
remove_fillers
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.15 met4 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# long clock leaf wires that break the clock slew limit get buffers
repair_clock_nets
repair_design -slew_margin 10 -cap_margin 10
# the repairs move wires that are then routed again, so setup and hold keep a margin
repair_timing -setup -repair_tns 100 -setup_margin 0.15
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd1_1 */sky130_fd_sc_hd__dlygate4sd3_1}]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 2

# only new and resized cells are legalized; the others keep their places and their pin access
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
    # tie cells keep their padding only if the legalizer may move them
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose cells moved, changed or appeared, or whose pins changed, get new guides
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets changed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# the router leaves pins of untouched cells next to moved ones without access when their
# old wires stay, so every signal wire is routed again on the new guides
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# a pin that a moved neighbour left without access stops the router; that pin's net is
# routed again too, then the router runs again
proc route_eco {} {
    global reports
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/eco_drc.txt -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        # the error names only its code; the pin is in the stage log
        set log [open $::build/logs/eco.log]
        set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $log]]
        close $log
        if {$message ne "DRT-1231" || ![llength $found]} { error $message }
        lassign [lrange $found end-2 end] -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
        set net [[$inst findITerm $pin_name] getNet]
        puts "eco: [$net getName] routed again for the access of $inst_name/$pin_name"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    error "eco: detailed routing failed after $attempt attempts"
}
route_eco
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2
    route_eco
}
check_antennas -report_file $reports/eco_antennas.txt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies
foreach net {VDD VSS} { check_power_grid -net $net }
save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v

report_design_area
