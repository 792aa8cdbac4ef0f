source flow/lib.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# cells, macros and signal wires; the grid and the rails would cover them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/met1 Layers/met4 Layers/met5 Layers/via3 Layers/via4} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 2.0 {*}$hidden $reports/$stage.png
