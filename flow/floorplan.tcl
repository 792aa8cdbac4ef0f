source flow/lib.tcl
read_lefs
read_liberties
read_verilog $build/synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas for the report; the core itself is the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core_size core_width core_height
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set report [open $reports/floorplan.txt w]
foreach {label value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area \
        core_width_um [expr {[$core dx] / double($dbu)}] core_height_um [expr {[$core dy] / double($dbu)}] \
        utilization_pct [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]] {
    puts $report [format "%-18s %.2f" $label $value]
    puts [format "floorplan %-18s %.2f" $label $value]
}
close $report

source flow/macros.tcl

# taps, with rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

# hard halo around each macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# the placer crowds the inner channels and global routing overflows at their mouths
foreach channel $inner_channels {
    lassign $channel x0 y0 x1 y1
    create_blockage -soft -region [list $x0 [expr {$y1 - 30}] $x1 $y1]
    create_blockage -soft -region [list $x0 $y0 $x1 [expr {$y0 + 30}]]
}

# clock controllers fixed near their trunks: the clk_rd controller at the foot of the
# centre column, the clk_wr controller at the middle of the south edge beside the writer
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
place_controller clk_rd [list [expr {$centre_x - 30}] [expr {$column_foot - 30}] [expr {$centre_x + 30}] [expr {$column_foot - 5}]]
place_controller clk_wr [list [expr {$centre_x + 10}] [expr {$core_y0 + 5}] [expr {$centre_x + 70}] [expr {$core_y0 + 30}]]

save_stage floorplan
