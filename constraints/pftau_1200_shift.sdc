# pftau 1.2 GHz grade: scan shift mode
# The release's shift constraints (shift runs at 100 MHz in both) with the grade's shared ones.

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan muxes select the chains
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pftau_ports.sdc]

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival cfg_clk]

# Scan ports
# Each chain holds registers of one clock only, and the stitch decides which chain that is, so
# every scan port is timed against both clocks.
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_input_delay {*}$core_edge -max 2500 $scan_inputs
set_input_delay {*}$port_edge -min 0 -add_delay $scan_inputs
set_input_delay {*}$port_edge -max 2500 -add_delay $scan_inputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
set_output_delay {*}$core_edge -max 2500 $scan_outputs
set_output_delay {*}$port_edge -min 0 -add_delay $scan_outputs
set_output_delay {*}$port_edge -max 2500 -add_delay $scan_outputs

# Functional ports
# They carry nothing while the chains shift and have no budget in this mode, so they are
# bounded like asynchronous ports, by one shift period.
set functional_inputs [get_ports {trk_valid trk_data* trk_last clu_valid clu_data* clu_last cfg_req cfg_write cfg_addr* cfg_wdata*}]
set functional_outputs [get_ports {trk_ready clu_ready tau_valid tau_data* tau_last cfg_ack cfg_rdata*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
# The functional inputs are held while the chains shift, so no hold check applies to them
set_false_path -hold -from $functional_inputs

source [file join [file dirname [info script]] pftau_1200_common.sdc]
