# Netlist of the stitched database

if {![file exists $::env(SCAN_DB)]} {
    error "missing database $::env(SCAN_DB)"
}
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "netlist: $::env(SCAN_NETLIST)"
