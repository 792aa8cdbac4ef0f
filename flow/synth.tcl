yosys -import
package require json

set top gumi_wpc
set build $::env(BUILD_DIR)
set design_json $::env(DESIGN_JSON)
set design [json::json2dict [read [open $design_json]]]
set root [file dirname [file normalize $design_json]]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_8_TT_1p8V_25C.lib]
file mkdir $build/reports

# dont-use list from the platform patterns, expanded against the library
set dont_use_patterns {*__probe_* *__probec_* *__lpflow_* *__edfxtp_* *__edfxbp_* *__sedf*}
set dont_use {}
foreach name [regexp -all -inline {cell \("([^"]+)"\)} [read [open $cell_lib]]] {
    if {[string match {cell*} $name]} continue
    foreach pattern $dont_use_patterns {
        if {[string match $pattern $name]} { lappend dont_use -dont_use $name; break }
    }
}

# kit cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib
foreach lib $sram_libs { read_liberty -lib -overwrite $lib }

set files {}
foreach file [dict get $design files] { lappend files [file join $root $file] }
set include_args {}
if {[dict exists $design inc]} {
    foreach dir [dict get $design inc] { lappend include_args -I [file join $root $dir] }
}
read_slang -D SYNTHESIS --ignore-assertions --top $top -G SUBPHASES=$::env(SUBPHASES) {*}$include_args {*}$files
hierarchy -check -top $top

# kit cells and macros in the RTL stay as written
setattr -set keep 1 t:sky130_*

# coarse and fine synthesis, adders as parallel prefix
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*
techmap -map $::env(FLOW_HOME)/platforms/sky130hd/cells_latch_hd.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero
set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $out "set_load 5"
close $out
abc -script flow/abc_delay.script -liberty $cell_lib {*}$dont_use -constr $constraints -D 11110
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

tee -o $build/reports/synth_check.txt check
tee -q -o $build/reports/synth_stat.json stat -json -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# cell count summary
set stat [dict get [json::json2dict [read [open $build/reports/synth_stat.json]]] modules \\$top]
set macro_unit_area [dict create]
foreach lib $sram_libs {
    set text [read [open $lib]]
    regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> name
    regexp {area\s*:\s*([0-9.]+)} $text -> area
    dict set macro_unit_area $name $area
}
set cells 0
set flops 0
set macros 0
set macro_area 0.0
dict for {type count} [dict get $stat num_cells_by_type] {
    if {[dict exists $macro_unit_area $type]} {
        incr macros $count
        set macro_area [expr {$macro_area + $count * [dict get $macro_unit_area $type]}]
        continue
    }
    incr cells $count
    if {[regexp {__s?df} $type]} { incr flops $count }
}
set cell_area [expr {[dict get $stat area] - $macro_area}]

set summary [open $build/reports/synth_cells.txt w]
foreach {label value} [list subphases $::env(SUBPHASES) cells $cells flops $flops cell_area_um2 [format %.1f $cell_area] \
                           macros $macros macro_area_um2 [format %.1f $macro_area]] {
    puts $summary [format "%-16s %s" $label $value]
    puts [format "synth %-16s %s" $label $value]
}
close $summary
