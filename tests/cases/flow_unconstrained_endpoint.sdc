# Deliberately bad constraints: the clocks alone, so every port path is unconstrained
create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_case_analysis 0 [get_ports scan_en]
