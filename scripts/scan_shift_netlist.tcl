# Gate netlist of a placed or routed database, for the scan shift bench
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
