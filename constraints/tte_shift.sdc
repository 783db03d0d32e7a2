# tte in scan shift
set ::tte_mode shift

# Shift mode puts scan_clk on every clock root and holds the resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift mode shifts every chain.
set_case_analysis 1 [get_ports scan_en]

source constraints/tte.sdc
