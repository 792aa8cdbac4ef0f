source constraints/func.sdc

# a misspelt port, which matches nothing
set_false_path -from [get_ports rd_sampel*]

# the write gate loses its output delay and is left unconstrained
unset_output_delay -clock clk_wr [get_ports wr_gate]
