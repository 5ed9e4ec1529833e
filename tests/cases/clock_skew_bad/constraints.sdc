# Port registers on the bare clock port, the other registers eight buffers behind it
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core -max 450 [get_ports west_data*]
set_output_delay -clock clk_core -max 500 [get_ports east_data*]
