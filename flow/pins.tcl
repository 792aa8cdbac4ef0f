set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# south edge: the front end's order, sample bus west and write bus east of the two clocks
set south_west {rd_valid}
for {set bit 0} {$bit < 24} {incr bit} { lappend south_west rd_sample\[$bit\] }
set south_east {wr_gate}
for {set i 0} {$i < 4} {incr i} {
    lappend south_east wr_nrz\[$i\]
    for {set bit [expr {4 * $i + 3}]} {$bit >= 4 * $i} {incr bit -1} { lappend south_east wr_precomp\[$bit\] }
    for {set bit [expr {3 * $i + 2}]} {$bit >= 3 * $i} {incr bit -1} { lappend south_east wr_overshoot\[$bit\] }
}

# north edge: test and register inputs west, register outputs east, clocks in the middle
set north_west {test_mode test_occ_sel scan_en}
for {set bit 0} {$bit < 8} {incr bit} { lappend north_west scan_in\[$bit\] }
lappend north_west rst_rd_n rst_wr_n rst_reg_n reg_req reg_write
for {set bit 0} {$bit < 8} {incr bit} { lappend north_west reg_addr\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend north_west reg_wdata\[$bit\] }
set north_east {reg_ack}
for {set bit 0} {$bit < 32} {incr bit} { lappend north_east reg_rdata\[$bit\] }
lappend north_east stat_busy stat_done stat_error
for {set bit 0} {$bit < 8} {incr bit} { lappend north_east scan_out\[$bit\] }

# pins on met2 tracks, outward from the centre pair at the given pitch
proc place_edge_pins {centre_pair west east edge pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) + 0.5 : [$die yMax] / double($dbu) - 0.5}]
    set offsets {}
    lappend offsets [lindex $centre_pair 0] -0.5 [lindex $centre_pair 1] 0.5
    set step 1.5
    foreach name $west {
        lappend offsets $name -$step
        set step [expr {$step + 1}]
    }
    set step 1.5
    foreach name $east {
        lappend offsets $name $step
        set step [expr {$step + 1}]
    }
    foreach {name offset} $offsets {
        if {[$block findBTerm $name] eq "NULL"} { error "port $name not in the design" }
        set x [expr {0.23 + round(($centre + $offset * $pitch - 0.23) / 0.46) * 0.46}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -pin_size {0.28 1.0} -force_to_die_boundary
    }
    return [expr {[llength $offsets] / 2}]
}

set placed 0
incr placed [place_edge_pins {clk_rd clk_wr} $south_west $south_east south $south_pin_pitch]
incr placed [place_edge_pins {clk_reg scan_clk} $north_west $north_east north $north_pin_pitch]
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed pins of [llength [$block getBTerms]] ports"
}
puts "pins placed $placed: [expr {[llength $south_west] + [llength $south_east] + 2}] south, [expr {[llength $north_west] + [llength $north_east] + 2}] north"
