source flow/lib.tcl
set input $::env(INPUT)
set output $::env(OUTPUT)
set corner tt_025C_1v80
set start [clock seconds]
read_stage $input [list $corner]
set ::clock_tree_built 1
read_spef $build/${input}_$corner.spef
read_sdc constraints/func.sdc
read_spef $build/${input}_$corner.spef

set_routing_layers -signal met1-$max_signal_layer -clock met3-$max_signal_layer
source flow/clock_nets.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# The specification bounds the slew at every clock pin at the typical corner (150 ps). A clock
# buffer that drives a leaf whose registers lie in two groups far apart sees the wire to both,
# as the code table's gated leaves did after the release 1.3 ECO round (up to 172 ps). Such a
# leaf gets a copy of its driver on the same input for the group that lies apart along its
# longer axis, so that no register gains a stage. The copy stands a quarter of the way from the
# driver to that group: beside the driver it left a single register 400 um away at 153 ps, from
# the wire's own resistance, and at the group it put the whole wire on the leaf's delay buffer,
# which made clk_rd_occ 3.75 ns long at ss. The target leaves 10 ps for the change.
set target 0.140
set copy_reach 0.25
set over [dict create]
foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $target} continue
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {![dict exists $over $name] || [dict get $over $name] < $slew} { dict set over $name $slew }
}
puts "eco_clock: [dict size $over] clock nets with a pin over [expr {$target * 1000}] ps at $corner"

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    if {[$box xMax] == [$box xMin] && [$box yMax] == [$box yMin]} { set box [[$iterm getInst] getBBox] }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set split 0
if {[dict size $over]} {
    remove_fillers
    global_route -start_incremental
}
dict for {name slew} $over {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set master [[$driver getInst] getMaster]
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
        error "eco_clock: $name ([format %.1f [expr {$slew * 1000}]] ps) is not driven by a clock buffer"
    }
    set registers [lmap iterm $loads { expr {[string match *diode* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
    if {[llength $registers] < 2} {
        error "eco_clock: $name ([format %.1f [expr {$slew * 1000}]] ps) has one register, nothing to split"
    }

    # the registers split at the widest gap along the axis on which they spread most
    set xs [lmap iterm $registers { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $registers { lindex [pin_centre $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -unique [lmap iterm $registers { lindex [pin_centre $iterm] $axis }]]
    set cut [lindex $sorted 0]
    set widest -1
    foreach low [lrange $sorted 0 end-1] high [lrange $sorted 1 end] {
        if {$high - $low > $widest} {
            set widest [expr {$high - $low}]
            set cut [expr {($low + $high) / 2.0}]
        }
    }
    set driver_side [expr {[lindex [pin_centre $driver] $axis] > $cut}]
    set moved [lmap iterm $loads { expr {([lindex [pin_centre $iterm] $axis] > $cut) != $driver_side ? $iterm : [continue]} }]

    incr split
    set copy [odb::dbInst_create $block $master eco_clock_split_$split]
    set copy_net [odb::dbNet_create $block eco_clock_split_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    set moved_registers [lmap iterm $moved { expr {[lsearch -exact $registers $iterm] >= 0 ? $iterm : [continue]} }]
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $moved_registers { lindex [pin_centre $iterm] 0 }]] / double([llength $moved_registers]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $moved_registers { lindex [pin_centre $iterm] 1 }]] / double([llength $moved_registers]))}]
    lassign [pin_centre $driver] x0 y0
    set x [expr {round($x0 + ($x - $x0) * $copy_reach)}]
    set y [expr {round($y0 + ($y - $y0) * $copy_reach)}]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts "eco_clock: $name, [format %.1f [expr {$slew * 1000}]] ps, [llength $moved] of [llength $loads] loads to eco_clock_split_$split ([$master getName]), split at [format %.1f [expr {$cut / 1000.0}]] um in [lindex {x y} $axis]"
}
if {!$split} {
    save_stage $output
    write_def $build/$output.def
    write_verilog $build/$output.v
    set summary [open $reports/${output}_round.txt w]
    puts $summary "input $input\nnets_over 0\nnets_changed 0\nminutes 0"
    close $summary
    exit
}
connect_supplies

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $placed_before $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $over {
    set net [$block findNet $name]
    dict set changed $name $net
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_clock: [dict size $changed] nets routed again"
global_route -end_incremental

# only the changed nets are routed, and violations left stop the stage
proc route_changed {} {
    global reports output
    set drc $reports/${output}_drc.txt
    file delete $drc
    clock_spacing_on
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    clock_spacing_off
    if {![file exists $drc]} { error "eco_clock: the router wrote no violation report" }
    if {[file size $drc] > 0} { error "eco_clock: violations left after routing, see $drc" }
}
route_changed
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sky130_fd_sc_hd__diode_2
    route_changed
}
check_antennas -report_file $reports/${output}_antennas.txt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies
save_stage $output
write_def $build/$output.def
write_verilog $build/$output.v
set summary [open $reports/${output}_round.txt w]
puts $summary "input $input"
puts $summary "nets_over [dict size $over]"
puts $summary "nets_changed [dict size $changed]"
puts $summary "minutes [expr {([clock seconds] - $start) / 60}]"
close $summary
