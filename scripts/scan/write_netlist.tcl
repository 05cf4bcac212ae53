# Gate netlist of a flow database

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(SCAN_NETLIST)"
