source flow/lib.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_stage $stage $corner

# The kit's rules for each corner (maximum at ss, nominal at tt, minimum at ff), with the cut
# resistances of the kit's technology LEF, which the platform's LEF lacks. Extraction changes
# the wires in memory, so this session saves no database, and each corner has a session of its own.
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set technology [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
set cuts 0
foreach line [split [read $technology] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms] && [string match *CUT* [[[ord::get_db_tech] findLayer $layer] getType]]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
    }
}
close $technology
if {$cuts != 5} { error "extract: $cuts cut resistances read from the kit's technology LEF, 5 expected" }
define_process_corner -ext_model_index 0 [dict get $rules $corner]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $build/${stage}_$corner.spef

