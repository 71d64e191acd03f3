# Hand-off views of the routed block: the abstract LEF, and the Liberty view of one corner
source [file join [file dirname [info script]] setup.tcl]

set view_corner [flow_env VIEW_CORNER SS]
set view_dir $build_dir/views
file mkdir $view_dir

# Budgets count from the built tree, and the views carry no neighbour's driver
set ::clock_tree_built 1
set ::pftau_view_without_drivers 1
if {![file readable $build_dir/6_final.odb]} {
  flow_fail "stage input $build_dir/6_final.odb is missing"
}
read_db $build_dir/6_final.odb
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.slow.spef

write_timing_model -library_name pftau_$view_corner -cell_name pftau $view_dir/pftau_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef $view_dir/pftau.lef
}
