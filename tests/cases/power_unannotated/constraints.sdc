create_clock -name clk -period 941 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {d se si}]
set_output_delay 100 -clock clk [get_ports q]
