set output build/scan_shift/gumi_wpc.v
if {![info exists ::env(SCAN_DB)] || ![file exists $::env(SCAN_DB)]} {
    puts "FAIL write_netlist: SCAN_DB names no database"
    exit 1
}
read_db $::env(SCAN_DB)

# an instance named like a net is not legal verilog in one scope
set block [ord::get_db_block]
set clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        puts "FAIL write_netlist: instance [$inst getName] has the name of a net"
        incr clashes
    }
}
if {$clashes} { exit 1 }

file mkdir [file dirname $output]
write_verilog $output
puts "write_netlist: $output from $::env(SCAN_DB)"
