# Shift port budgets

# Drive every input from a four-times buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every port
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {axi_* link_*}]

# Give every port the shift budget, counted from the mean arrival of scan_clk
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]
set_input_delay {*}$shift_edge -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$shift_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_edge -max 2000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]
