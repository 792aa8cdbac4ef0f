source flow/lib.tcl
read_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, met4 straps, met5 straps across the die and the macros
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro supply pins on met4 join the met5 straps
define_pdn_grid -name macros -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen -dont_add_pins

# the grid is fed at the east and west ends of the met5 straps, where the
# pins go; the feed points are listed for the drop analysis
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set met5 [[$block getTech] findLayer met5]
set sources [open $reports/power_sources.txt w]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $name] $name]
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set ends 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            foreach x0 [list [$die xMin] [expr {[$die xMax] - 2 * $dbu}]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x0 [$wire yMin] [expr {$x0 + 2 * $dbu}] [$wire yMax]
                $bpin setPlacementStatus FIRM
                puts $sources [format "%s met5 %.3f %.3f" $name [expr {($x0 + $dbu) / double($dbu)}] \
                    [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]]
                incr ends
            }
        }
    }
    puts "pdn $name: $ends feed points at the ends of the met5 straps"
}
close $sources

foreach net {VDD VSS} { check_power_grid -net $net }
save_stage pdn
