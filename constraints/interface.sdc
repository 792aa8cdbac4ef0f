# register port and status, against the register domain's mean arrival
set_input_delay {*}[at_mean_arrival $reg_clock] -max 25.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival $reg_clock] -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}[at_mean_arrival $reg_clock] -max 25.0 [get_ports {reg_ack reg_rdata[*] stat_busy stat_done stat_error}]
set_output_delay {*}[at_mean_arrival $reg_clock] -min 0.0 [get_ports {reg_ack reg_rdata[*] stat_busy stat_done stat_error}]

# scan ports, against the domain of the chain that each one starts or ends
proc chain_clock {port clocks} {
    set pins [expr {[get_property $port direction] eq "input"
        ? [get_fanout -from $port -endpoints_only -flat] : [get_fanin -to $port -startpoints_only -flat]}]
    foreach clock $clocks {
        set registers [lmap cell [all_registers -clock $clock -cells] { get_full_name $cell }]
        foreach pin $pins {
            set cells [get_cells -quiet -of_objects $pin]
            if {[llength $cells] == 1 && [get_full_name $cells] in $registers} { return $clock }
        }
    }
    return ""
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [chain_clock $port $scan_clocks]
    if {$clock eq ""} continue
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}[at_mean_arrival $clock] -max 25.0 $port
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $port
    } else {
        set_output_delay {*}[at_mean_arrival $clock] -max 25.0 $port
        set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $port
    }
}

# the clk_rd reset is asserted asynchronously and released through a synchronizer,
# so it is bounded to one period of its domain
set_max_delay -ignore_clock_latency -from [get_ports rst_rd_n] $fast_period
# asynchronous input, so no hold check
set_false_path -hold -from [get_ports rst_rd_n]

# the clk_wr reset, bounded like rst_rd_n
set_max_delay -ignore_clock_latency -from [get_ports rst_wr_n] $fast_period
# asynchronous input, so no hold check
set_false_path -hold -from [get_ports rst_wr_n]

# the clk_reg reset, bounded like rst_rd_n
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $slow_period
# asynchronous input, so no hold check
set_false_path -hold -from [get_ports rst_reg_n]

# register requests cross into clk_rd through a synchronizer, with address and data held until the acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks $reg_clock] -to [get_clocks clk_rd_occ] $fast_period
# the domains are asynchronous in function, so no hold check
set_false_path -hold -from [get_clocks $reg_clock] -to [get_clocks clk_rd_occ]

# acknowledge, status and in-reset flags cross through synchronizers, with read data held until the acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks clk_rd_occ] -to [get_clocks $reg_clock] $fast_period
# the domains are asynchronous in function, so no hold check
set_false_path -hold -from [get_clocks clk_rd_occ] -to [get_clocks $reg_clock]

# the write-pass request and in-reset flag cross through synchronizers, with the pass parameters held
set_max_delay -ignore_clock_latency -from [get_clocks clk_rd_occ] -to [get_clocks clk_wr_occ] $fast_period
# the domains are asynchronous in function, so no hold check
set_false_path -hold -from [get_clocks clk_rd_occ] -to [get_clocks clk_wr_occ]

# the pass acknowledge and in-reset flag cross through synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk_wr_occ] -to [get_clocks clk_rd_occ] $fast_period
# the domains are asynchronous in function, so no hold check
set_false_path -hold -from [get_clocks clk_wr_occ] -to [get_clocks clk_rd_occ]

# the clk_wr in-reset flag crosses through a synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_wr_occ] -to [get_clocks $reg_clock] $fast_period
# the domains are asynchronous in function, so no hold check
set_false_path -hold -from [get_clocks clk_wr_occ] -to [get_clocks $reg_clock]

# the acknowledge of the clk_wr in-reset flag crosses through a synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks $reg_clock] -to [get_clocks clk_wr_occ] $fast_period
# the domains are asynchronous in function, so no hold check
set_false_path -hold -from [get_clocks $reg_clock] -to [get_clocks clk_wr_occ]

# the code table (the flops behind its entry clock gates) is read by the writer without a synchronizer;
# it is quasi-static, written only while wr_gate is low, so it is bounded to one clk_wr period
set code_table [get_cells -of_objects [get_fanout -from [get_pins -of_objects [get_cells u_code_table.*] -filter "direction == output"] -endpoints_only -flat]]
set_max_delay -ignore_clock_latency -from $code_table -to [get_clocks clk_wr_occ] $fast_period
