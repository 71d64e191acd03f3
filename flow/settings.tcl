# Layout settings by stage

# Libraries
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macro_master fakeregfile_64x64
set supply_nets {VDD VSS}

# Floorplan
set site_name asap7sc7p5t
set target_utilization 0.53
set die_aspect 2.0
set core_margin 1.08
# Outline frozen with the RTL at 20 clusters: the core that run 004's netlist fills to 53.0%
set frozen_core {160.704 79.380}
set macro_halo 2.0
set macro_edge_gap 14.0
set row_height 0.27
set site_width 0.054
# Room for hold buffers beside every SRAM pin edge, about five buffers an input
set pin_edge_strip 3.0

# Pins, positions in um on a 170 um wide die, scaled to the real width
set pin_scale_width 170.0
set south_groups {
  trk {10 55}
  clu {60 105}
  tau {115 160}
}
set north_groups {
  cfg {0.02 0.45}
  clock {0.46 0.54}
  scan {0.55 0.98}
}
set north_clock_pins {clk rst_n cfg_rst_n}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_bottom_layer M2
set signal_top_layer M7
set clock_bottom_layer M4
set power_layers {M8 M9}
set pin_top_supply_layer M9
set global_route_adjustment 0.25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.096 21.6 2.0}
# M8 at half the M7 and M9 pitch shortens the M7 runs from each SRAM's straps to the mesh
set m8_strap {1.6 1.0 10.8 4.0}
set m9_strap {1.6 1.0 21.6 8.0}
set macro_m5_strap {0.12 0.072 2.16 0.5}
set macro_m6_strap {0.288 0.096 4.32 0.7}
set macro_m7_strap {0.544 0.096 4.18 1.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_out_buffer BUFx2_ASAP7_75t_R
set asynchronous_inputs {rst_n cfg_rst_n}
set clock_ports {clk cfg_clk}

# Placement
set place_density 0.60
set place_seed 1

# Clock tree
# LVT buffers of the x12 class, timed with the clock wires on M5 (set_flow_rc)
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25
set cts_max_slew 60

# Timing repair after the tree and on the routed design
# Extraction at sign-off reads slews a few percent above the placement estimate
set repair_slew_margin 10
set repair_cap_margin 10
set setup_margin 10
# A small hold margin: the register files' 50 ps hold is in their Liberty, and a wider margin pads
# every scan shift path that crosses between clock gates
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_end_iteration 64
set route_seed 1
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# GDS and picture
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds_files [lmap vt $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set image_width 2000
