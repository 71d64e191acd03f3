# pftau 1.2 GHz grade: functional mode
# The release's functional constraints with the grade's core period of 833 ps and its stream
# budgets, which keep their share of the cycle (375 and 470 ps of 941 become 332 and 416 ps).

create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pftau_ports.sdc]

set stream_inputs [get_ports {trk_valid trk_data* trk_last clu_valid clu_data* clu_last}]
set stream_outputs [get_ports {trk_ready clu_ready}]
set tau_outputs [get_ports {tau_valid tau_data* tau_last}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival cfg_clk]

# Track and cluster streams
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_input_delay {*}$core_edge -max 332 $stream_inputs
set_output_delay {*}$core_edge -min 0 $stream_outputs
set_output_delay {*}$core_edge -max 332 $stream_outputs

# Tau stream
set_output_delay {*}$core_edge -min 0 $tau_outputs
set_output_delay {*}$core_edge -max 416 $tau_outputs

# Register port
set_input_delay {*}$port_edge -min 0 $register_inputs
set_input_delay {*}$port_edge -max 4000 $register_inputs
set_output_delay {*}$port_edge -min 0 $register_outputs
set_output_delay {*}$port_edge -max 4000 $register_outputs

# Scan ports
# The chains carry nothing in this mode and the ports have no budget here, so they are bounded
# like asynchronous ports: one core period from scan_in to the first scan flop of each chain
# and from the last one to scan_out.
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 833 -ignore_clock_latency -to [get_ports scan_out*]
# scan_in holds still while scan_en is low, so no hold check applies to it
set_false_path -hold -from [get_ports scan_in*]

source [file join [file dirname [info script]] pftau_1200_common.sdc]
