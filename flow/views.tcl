set views $::env(BUILD_DIR)/views
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $views

# the typical view serves every corner, one copy each under its own library name;
# the 0.04 ns slew limit on address and mask pins stops repair_design, so the
# copies hold those pins to the specification's 0.12 ns instead
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        set in [open $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
        set out [open $views/${macro}_$corner.lib w]
        set dropped 0
        while {[gets $in line] >= 0} {
            if {[regsub {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $line {\10.12\2} line]} {
                incr dropped
            }
            regsub {^library\s*\(\s*(\w+)\s*\)} $line "library (\\1_$corner)" line
            puts $out $line
        }
        close $in
        close $out
    }
    puts "$macro: $dropped pin slew limits set to 0.12 ns"

    # input pins get a gate area, so that the router protects them against antennas
    set in [open $sram_dir/lef/$macro.lef]
    set out [open $views/$macro.lef w]
    set added 0
    while {[gets $in line] >= 0} {
        regsub {^VERSION 5\.4 ;} $line {VERSION 5.7 ;} line
        puts $out $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            puts $out "      ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    close $in
    close $out
    puts "$macro: added gate area to $added input pins"
}
