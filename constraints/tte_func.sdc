# tte in functional mode
set ::tte_mode func

# Functional mode holds the test clock muxes on their functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/tte.sdc
