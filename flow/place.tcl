# Placement: global placement, scan stitch, repair and legalization
source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/2_floorplan.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $global_route_adjustment

# Global placement
global_placement -density $place_density -random_seed $place_seed -timing_driven -routability_driven

# Scan chains by location, then the new nets are placed in
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -density $place_density -random_seed $place_seed -timing_driven -incremental

# Repair and legalize
buffer_ports
estimate_parasitics -placement
# scan_en is constant in both modes, but its tree's slew counts at sign-off
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement
check_supplies
check_flow_constraints

# Placed figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
global_route -congestion_report_file $build_dir/3_place_congestion.rpt -allow_congestion
write_stage 3_place
write_verilog $build_dir/3_place.v
