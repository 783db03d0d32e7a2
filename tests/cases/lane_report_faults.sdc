# Functional constraints of tte with three faults that the lane report must report: one transmit
# pin left untimed, tx_lane1_valid asked to lead its clock by 100 ps, and rx lane 3 data
# arriving after the capture edge
source constraints/tte_func.sdc

set_false_path -to [get_ports {tx_lane0_data[5]}]

set_output_delay -clock tx_lclk1 -max 100 [get_ports tx_lane1_valid]

set_input_delay -clock rx_lclk3 -max 1500 [get_ports "rx_lane3_data* rx_lane3_valid"]
