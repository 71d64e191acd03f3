# Worst paths through the ECO's cells, at one corner a session, with the sign-off's parasitics
source [file join [file dirname [info script]] setup.tcl]

set report_corner [flow_env PATHS_CORNER SS]
set spef_file [flow_env PATHS_SPEF build/signoff/pftau_eco/parasitics/$report_corner.spef]
set report_file $build_dir/reports/eco_paths_$report_corner.rpt
set delay [dict get {SS max TT max FF min} $report_corner]

foreach file [list $build_dir/6_final.odb $spef_file] {
  if {![file readable $file]} {
    flow_fail "input $file is missing"
  }
}

set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# The ECO's cells and the registers of the count
set cell_patterns [flow_env PATHS_CELLS {eco_* u_cone.*_charged* u_cone.g_lane*charged* u_cone.tau_word?53?* u_cone.tau_word?54?* u_cone.tau_word?55?*}]
set new_cells [get_cells $cell_patterns]
if {[llength $new_cells] == 0} {
  flow_fail "no cell of the ECO in $build_dir/6_final.odb"
}
set new_pins [get_pins -of_objects $new_cells]

file mkdir [file dirname $report_file]
report_checks -path_delay $delay -through $new_pins -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_file
set paths [find_timing_paths -path_delay $delay -through $new_pins -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  flow_fail "no timed path through the ECO's cells"
}
set path [lindex $paths 0]
puts [format "Worst %s slack through the ECO's %d cells at %s: %.1f ps, %s -> %s" \
  [dict get {max setup min hold} $delay] [llength $new_cells] $report_corner [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Paths from given registers through the same cells, which a worse path elsewhere may hide
set from_pattern [flow_env PATHS_FROM ""]
if {$from_pattern ne ""} {
  set from_cells [get_cells $from_pattern]
  if {[llength $from_cells] == 0} {
    flow_fail "no register matches $from_pattern"
  }
  report_checks -path_delay $delay -from $from_cells -through $new_pins -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
  set paths [find_timing_paths -path_delay $delay -from $from_cells -through $new_pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    flow_fail "no timed path from $from_pattern through the ECO's cells"
  }
  set path [lindex $paths 0]
  puts [format "Worst %s slack from %s through the ECO's cells at %s: %.1f ps, %s -> %s" \
    [dict get {max setup min hold} $delay] $from_pattern $report_corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
