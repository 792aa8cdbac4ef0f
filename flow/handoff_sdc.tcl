source flow/lib.tcl
set_thread_count 4
set mode $::env(MODE)
set loaded $corners
read_stage eco $loaded
foreach corner $loaded {
    read_spef -corner $corner $build/eco_$corner.spef
}

# the mode constraints as read, with the port budgets' reference pins resolved on the routed trees
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $build/handoff/${top}_$mode.sdc
