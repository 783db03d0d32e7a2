# Functional constraints of tte with three faults that the lane report must report: one transmit
# pin left untimed, the output buffer of tx_lane1_valid twenty times slower, and rx lane 3 data
# arriving after the capture edge
source constraints/tte_func.sdc

set_false_path -to [get_ports {tx_lane0_data[5]}]

set valid_driver [get_cells -of_objects [get_pins -of_objects [get_nets tx_lane1_valid] -filter "direction == output"]]
set_timing_derate -late 20.0 -cell_delay $valid_driver

set_input_delay -clock rx_lclk3 -max 1500 [get_ports "rx_lane3_data* rx_lane3_valid"]
