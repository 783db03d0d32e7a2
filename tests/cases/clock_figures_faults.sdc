# Functional constraints of tte with two faults that the clock figures must report: rx_lclk2
# held still, so it reaches no register, and the buffer that drives tx_lclk3 eight times slower
source constraints/tte_func.sdc

set_case_analysis 0 [get_ports rx_lclk2]

set lane_clock_driver [get_cells -of_objects [get_pins -of_objects [get_nets tx_lclk3] -filter "direction == output"]]
set_timing_derate -late 8.0 -cell_delay $lane_clock_driver
