# Functional port budgets

# Drive every input from a four-times buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every port
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {axi_* link_*}]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# PMA inputs on ck_lane
set pma_ports [get_ports {pma_data[*] pma_signal_ok[*]}]
set lane_edge [at_mean_arrival ck_lane]
set_input_delay {*}$lane_edge -max 380 $pma_ports
set_input_delay {*}$lane_edge -min 0 $pma_ports

# FEC outputs on fec_ck_half
set fec_ports [get_ports {fec_data[*] fec_valid[*] fec_port[*] fec_marker[*] fec_marker_pos[*]}]
set fec_edge [at_mean_arrival fec_ck_half]
set_output_delay {*}$fec_edge -max 850 $fec_ports
set_output_delay {*}$fec_edge -min 0 $fec_ports

# AXI4-Lite slave on aclk
set axi_inputs [get_ports {axi_*} -filter "direction == input"]
set axi_outputs [get_ports {axi_*} -filter "direction == output"]
set axi_edge [at_mean_arrival aclk]
set_input_delay {*}$axi_edge -max 940 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 940 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Link status on link_ck_half
set link_ports [get_ports {link_up[*] link_fault[*]}]
set link_edge [at_mean_arrival link_ck_half]
set_output_delay {*}$link_edge -max 1000 $link_ports
set_output_delay {*}$link_edge -min 0 $link_ports

# Scan chain ports carry no clock in this mode, and exceptions.sdc bounds them
