set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site 0.46

# side (N S E W) on which most shapes of the pins matching pattern lie in R0
proc pin_side {master pattern} {
    set width [$master getWidth]
    set height [$master getHeight]
    set votes [dict create N 0 S 0 E 0 W 0]
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
                set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
                set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
                dict incr votes $side
            }
        }
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    if {[dict get $votes $best] == 0} { error "no pin $pattern on [$master getName]" }
    return $best
}

proc snap {value step mode} {
    return [expr {[tcl::mathfunc::$mode [expr {$value / $step}]] * $step}]
}

# macros by master and lane
set large_master sky130_sram_2kbyte_1rw1r_32x512_8
set small_master sky130_sram_1kbyte_1rw1r_32x256_8
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $large_master $small_master]} continue
    if {![regexp {_(\d)[./]} [$inst getName] -> lane]} { error "no lane in [$inst getName]" }
    set kind [expr {$master eq $large_master ? "large" : "small"}]
    if {[dict exists $macros $lane $kind]} { error "two $kind macros in lane $lane" }
    dict set macros $lane $kind $inst
}
if {[dict size $macros] != 4} { error "expected four lanes of macros, found [dict keys $macros]" }

set large [[dict get $macros 0 large] getMaster]
set small [[dict get $macros 0 small] getMaster]
set large_width [expr {[$large getWidth] / double($dbu)}]
set large_height [expr {[$large getHeight] / double($dbu)}]
set small_width [expr {[$small getWidth] / double($dbu)}]
set small_height [expr {[$small getHeight] / double($dbu)}]

# columns: lane pairs west and east, 512x32 outside, centre column between
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set west_large_x [expr {$core_x0 + [snap $edge_channel $site ceil]}]
set west_small_x [expr {$core_x0 + [snap [expr {$west_large_x + $large_width + $inner_channel - $core_x0}] $site ceil]}]
set east_large_x [expr {$core_x0 + [snap [expr {$core_x1 - $edge_channel - $large_width - $core_x0}] $site floor]}]
set east_small_x [expr {$core_x0 + [snap [expr {$east_large_x - $inner_channel - $small_width - $core_x0}] $site floor]}]
set column_width [expr {$east_small_x - $west_small_x - $small_width}]
if {$column_width < $centre_column_min} { error [format "centre column %.1f um, below %.1f um" $column_width $centre_column_min] }

# rows: upper row under the north channel, lower row one middle channel below it;
# each top edge sits 0.8 um above a multiple of 6.9 um, where the router copes with the pin rows
proc snap_top {bottom height} {
    set top [expr {floor(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {round(($top - $height) * 200.0) / 200.0}]
}
set upper_bottom [expr {$core_y1 - $north_channel - $large_height}]
set lower_top [expr {min([snap_top $upper_bottom $large_height], [snap_top $upper_bottom $small_height]) - $middle_channel}]

# orientation: read data and clk1 face the middle channel, clk0 of the 512x32 faces the inner channel
set read_side [dict create $large [pin_side $large dout1*] $small [pin_side $small dout1*]]
set clock_side [pin_side $large clk0]
foreach master [list $large $small] {
    if {[dict get $read_side $master] ni {N S}} { error "read pins of [$master getName] not on a horizontal edge" }
}
if {$clock_side ni {E W}} { error "clk0 of [$large getName] not on a vertical edge" }
set orientations {00 R0 01 MX 10 MY 11 R180}

set report [open $reports/macros.txt w]
dict for {lane pair} $macros {
    set upper [expr {$lane % 2}]
    set west [expr {$lane < 2}]
    set flip_x [expr {($clock_side eq "W") == $west}]
    foreach kind {large small} {
        set inst [dict get $pair $kind]
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double($dbu)}]
        set flip_y [expr {([dict get $read_side $master] eq "N") == $upper}]
        set orient [dict get $orientations $flip_x$flip_y]
        if {$upper} {
            set y [snap_top $upper_bottom $height]
        } else {
            set y [snap_top [expr {$lower_top - $height}] $height]
        }
        set x [set [expr {$west ? "west" : "east"}]_${kind}_x]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set line [format "lane %d %-5s %-34s %-4s x %8.2f y %8.2f top %8.2f" $lane $kind [$inst getName] $orient $x $y [expr {$y + $height}]]
        puts $report $line
        puts "macros $line"
    }
}

# channels as placed
proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set inner_channels {}
dict for {lane pair} $macros {
    lassign [macro_box [dict get $pair large]] lx0 ly0 lx1 ly1
    lassign [macro_box [dict get $pair small]] sx0 sy0 sx1 sy1
    lappend inner_channels [list [expr {min($lx1, $sx1)}] [expr {max($ly0, $sy0)}] [expr {max($lx0, $sx0)}] [expr {min($ly1, $sy1)}]]
}
set lower_tops {}
set lower_bottoms {}
set upper_bottoms {}
set upper_tops {}
dict for {lane pair} $macros {
    foreach kind {large small} {
        lassign [macro_box [dict get $pair $kind]] x0 y0 x1 y1
        if {$lane % 2} {
            lappend upper_bottoms $y0
            lappend upper_tops $y1
        } else {
            lappend lower_tops $y1
            lappend lower_bottoms $y0
        }
    }
}
set column_foot [tcl::mathfunc::min {*}$lower_bottoms]
foreach {label value} [list \
        edge_channel_west_um [expr {$west_large_x - $core_x0}] \
        edge_channel_east_um [expr {$core_x1 - $east_large_x - $large_width}] \
        inner_channel_um [expr {[lindex $inner_channels 0 2] - [lindex $inner_channels 0 0]}] \
        centre_column_um $column_width \
        north_channel_um [expr {$core_y1 - [tcl::mathfunc::max {*}$upper_tops]}] \
        middle_channel_um [expr {[tcl::mathfunc::min {*}$upper_bottoms] - [tcl::mathfunc::max {*}$lower_tops]}] \
        south_band_um [expr {$column_foot - $core_y0}]] {
    puts $report [format "%-22s %.2f" $label $value]
    puts [format "macros %-22s %.2f" $label $value]
}

# clock pin reach from the clk_rd controller at the foot of the centre column
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
foreach line [macro_clock_distances $centre_x $column_foot] {
    puts $report $line
    puts "macros $line"
}
close $report
