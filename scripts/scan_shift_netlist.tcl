# netlist of a saved database for the scan shift testbench
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
