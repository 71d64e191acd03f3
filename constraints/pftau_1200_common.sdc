# pftau 1.2 GHz grade: constraints shared by both modes, read at the end of each mode's file
# The release's shared constraints, with the bounds of one core period at the grade's 833 ps.

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Resets
# rst_n and cfg_rst_n are asynchronous and reach only the first stage of their three-stage
# synchronizers. One core period bounds the skew of their release across the die.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Hold is meaningless for an asynchronous input that a synchronizer samples
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port crossing, cfg_clk to clk
set request_level [get_cells {u_cfg_port.req_level*}]
set request_words [get_cells {u_cfg_port.req_write* u_cfg_port.req_addr* u_cfg_port.req_wdata*}]
set request_sync [get_cells {u_regs.u_req_sync.stage*0*}]
# req_level goes straight into a two-stage synchronizer, so only its delay needs a bound
set_max_delay 833 -ignore_clock_latency -from $request_level -to $request_sync
# The words change with req_level and are first used two core cycles (1666 ps) after the
# synchronizer samples it, so 1400 ps keeps them settled before the access with room for setup
# and skew.
# The bound ends at the core's registers and clock-gate enables, since in shift the scan
# outputs are timed against both clocks.
set request_receivers [concat [all_registers -clock clk -data_pins] [get_pins {u_regs.*/ENA}]]
set_max_delay 1400 -ignore_clock_latency -from $request_words -to $request_receivers
# Hold does not apply across asynchronous clocks
set_false_path -hold -from $request_level -to $request_sync
# Hold does not apply: the words are held for the whole access
set_false_path -hold -from $request_words -to $request_receivers

# Register port crossing, clk to cfg_clk
set done_level [get_cells {u_regs.done_level*}]
set done_words [get_cells {u_regs.done_rdata*}]
set done_sync [get_cells {u_cfg_port.u_done_sync.stage*0*}]
# done_level goes straight into a two-stage synchronizer, so only its delay needs a bound
set_max_delay 833 -ignore_clock_latency -from $done_level -to $done_sync
# The read word is written with done_level and captured two cfg_clk cycles after the
# synchronizer samples it, so 4 ns leaves most of that time unused.
set_max_delay 4000 -ignore_clock_latency -from $done_words -to [all_registers -clock cfg_clk -data_pins]
# Hold does not apply across asynchronous clocks
set_false_path -hold -from $done_level -to $done_sync
# Hold does not apply: the read word is held until the next read
set_false_path -hold -from $done_words -to [all_registers -clock cfg_clk -data_pins]

# Electrical limits, below the library's 320 ps so that extraction at sign-off keeps a margin
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
