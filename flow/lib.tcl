source flow/config.tcl
set top gumi_wpc
set build $::env(BUILD_DIR)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $reports
set_thread_count 8

proc read_lefs {} {
    global platform build sram_masters
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach macro $sram_masters { read_lef $build/views/$macro.lef }
}

# the macros have only a typical view, which serves every corner
proc read_liberties {{loaded {}}} {
    global corners build sram_masters
    if {$loaded eq ""} { set loaded $corners }
    define_corners {*}$loaded
    foreach corner $loaded {
        read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        foreach macro $sram_masters { read_liberty -corner $corner $build/views/${macro}_$corner.lib }
    }
}

# wire parasitics: platform layer values, 10% up at the slow corner and down at the fast one.
# Placement estimates (Steiner trees on met2 for data, met3 for clocks) also get 1.46 times the
# capacitance, the ratio of extracted to estimated wire capacitance over 2,071 nets of the routed
# block at ss and at ff, so that placed slack predicts routed slack. Global routes keep the layer
# values, which read 14% above extraction on the same nets.
proc set_parasitics {} {
    set layers {
        li1  1.499e-04   7.176e-02
        met1 1.72375e-04 8.929e-04
        met2 1.36233e-04 8.929e-04
        met3 2.14962e-04 1.567e-04
        met4 1.48128e-04 1.567e-04
        met5 1.54087e-04 1.781e-05
    }
    set vias {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.0058e-3}
    foreach {corner scale} {ss_100C_1v60 1.1 tt_025C_1v80 1.0 ff_n40C_1v95 0.9} {
        if {[sta::find_scene $corner] eq "NULL"} continue
        foreach {layer capacitance resistance} $layers {
            set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}] \
                -resistance [expr {$resistance * $scale}]
            if {$layer eq "met2"} {
                set_wire_rc -corner $corner -signal -capacitance [expr {$capacitance * $scale * 1.46}] \
                    -resistance [expr {$resistance * $scale}]
            } elseif {$layer eq "met3"} {
                set_wire_rc -corner $corner -clock -capacitance [expr {$capacitance * $scale * 1.46}] \
                    -resistance [expr {$resistance * $scale}]
            }
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
        }
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VPWR$} -power
    add_global_connection -net VDD -pin_pattern {^VPB$}
    add_global_connection -net VDD -pin_pattern {^vccd1$}
    add_global_connection -net VSS -pin_pattern {^VGND$} -ground
    add_global_connection -net VSS -pin_pattern {^VNB$}
    add_global_connection -net VSS -pin_pattern {^vssd1$}
    global_connect
}

proc read_stage {name {loaded {}}} {
    global build
    read_liberties $loaded
    read_db $build/$name.odb
    set_parasitics
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# the controller that a clock port feeds: hierarchy prefix of the clock gate on that port
proc controller_prefix {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            return [lindex [split [$inst getName] .] 0]
        }
    }
    error "no clock gate on port $port"
}

# manhattan distance from a point to every macro clock pin
proc macro_clock_distances {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match clk* $pin]} continue
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            lappend lines [format "clock pin %-40s %-4s at %8.1f %8.1f  %7.1f um from %.1f %.1f" \
                [$inst getName] $pin $pin_x $pin_y $distance $x $y]
        }
    }
    return $lines
}

# data nets with more loads than this, found so that placement can leave them to buffer_wide_net
proc wide_nets {limit} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] <= $limit} continue
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
                set clock 1
                break
            }
        }
        if {!$clock} { lappend nets $net }
    }
    return $nets
}

# buffer tree by location: loads in groups of at most fanout, each group behind a buffer at
# its centre, level by level until the driver sees one group; repair_design takes hours
# on nets of thousands of loads and minutes on the tree
proc buffer_wide_net {net fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set name [$net getName]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $fanout} break
        set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
        set loads [lsort -integer -index 1 $loads]
        set index 0
        for {set column 0} {$column < $columns} {incr column} {
            set strip [lsort -integer -index 2 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
            for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
                set group [lrange $strip $start [expr {$start + $fanout - 1}]]
                set buffer [odb::dbInst_create $block $master ${name}_tree_buffer_${level}_$index]
                set branch [odb::dbNet_create $block ${name}_tree_${level}_$index]
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load iterm x y
                    $iterm disconnect
                    $iterm connect $branch
                    incr sum_x $x
                    incr sum_y $y
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $buffer setPlacementStatus PLACED
                incr index
            }
        }
        incr level
    }
    return $level
}

# the named cells of the controller behind a clock port, placed legally in a box, row by row
# beside the taps, and fixed
proc place_controller {port box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [controller_prefix $port]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set cells {}
    set taken {}
    foreach inst [$block getInsts] {
        if {[string first $prefix. [$inst getName]] == 0} {
            lappend cells $inst
        } elseif {[$inst isPlaced]} {
            set b [$inst getBBox]
            if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
                lappend taken [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            }
        }
    }
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y >= $y0 && $row_y + [[$row getSite] getHeight] <= $y1} { lappend rows $row }
    }
    set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows]
    set pending $cells
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set site [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
        set x [expr {$row_x + int(ceil(($x0 - $row_x) / double($site))) * $site}]
        while {[llength $pending] && $x < $x1} {
            set inst [lindex $pending 0]
            set width [[$inst getMaster] getWidth]
            set blocked 0
            foreach t $taken {
                lassign $t tx0 ty0 tx1 ty1
                if {$ty1 > $row_y && $ty0 < $row_y + $height && $tx1 > $x && $tx0 < $x + $width} {
                    set blocked $tx1
                    break
                }
            }
            if {$blocked} {
                set x [expr {$row_x + int(ceil(($blocked - $row_x) / double($site))) * $site}]
                continue
            }
            if {$x + $width > $x1} break
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend taken [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
            set x [expr {$x + $width}]
            set pending [lrange $pending 1 end]
        }
    }
    if {[llength $pending]} { error "no room for [llength $pending] cells of $prefix in $box" }
    puts [format "floorplan %s controller: %d cells fixed in %s" $prefix [llength $cells] $box]
}
