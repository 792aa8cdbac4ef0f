source flow/lib.tcl
set_thread_count 4
set corner $::env(CORNER)
set handoff $build/handoff
read_stage eco [list $corner]
read_spef $build/eco_$corner.spef

# write_timing_model counts an input's driving cell into every arc from it, clocks included, and
# relates arcs only to clocks defined on ports. The model therefore reads the func constraints
# without driving cells, and with clk_rd_occ and clk_wr_occ folded into the port clocks that the
# controllers pass unchanged in func.
set model_sdc $build/handoff_model_$corner.sdc
set in [open $handoff/${top}_func.sdc]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
    if {[regexp {^(set_driving_cell|create_generated_clock) } $line]} continue
    puts $out [string map {clk_rd_occ clk_rd clk_wr_occ clk_wr} $line]
}
close $in
close $out
read_sdc $model_sdc

# timing view
set view $handoff/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $view

# the supplies come out as plain inputs, which the LEF and the netlist with supplies
# carry already, so they are taken out of the view
set in [open $view]
set text [read $in]
close $in
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^{}]*\}} $text {} text
set out [open $view w]
puts -nonewline $out $text
close $out

# parasitics
file copy -force $build/eco_$corner.spef $handoff/${top}_$corner.spef
