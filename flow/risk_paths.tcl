# Worst paths of the final layout through the known risks, at one corner a session
source [file join [file dirname [info script]] setup.tcl]

set report_corner [flow_env RISK_CORNER SS]
set spef_file [flow_env RISK_SPEF $build_dir/6_final.slow.spef]
set report_file [flow_env RISK_REPORT $build_dir/reports/risk_paths_$report_corner.rpt]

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

# Risks
# Each is a set of cells or pins that the worst path must start at, end at or pass.
set ICG_ENABLES [get_pins -of_objects [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" *] -filter "lib_pin_name == ENA"]
set risks [list \
  "track pair into the distance lanes" [list -from [get_cells {u_link.pair_eta* u_link.pair_phi*}]] \
  "candidate read into the cone lanes" [list -from [get_cells {u_cone.cast_pt* u_cone.cast_eta* u_cone.cast_phi*}]] \
  "accumulator merge" [list -to [get_pins -of_objects [get_cells {u_link.g_accumulator*sum_q*}] -filter "lib_pin_name == D"]] \
  "clock-gate enable" [list -to $ICG_ENABLES]]

file mkdir [file dirname $report_file]
set summary {}
set out [open $report_file w]
puts $out "Worst setup path through each known risk, corner $report_corner, parasitics $spef_file"
close $out
foreach {label selection} $risks {
  foreach part $selection {
    if {[string index $part 0] ne "-" && [llength $part] == 0} {
      flow_fail "the risk '$label' matches no cell or pin"
    }
  }
  # One path a path group comes back, so the worst of them is taken
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    flow_fail "no timed path for the risk '$label'"
  }
  set path [lindex $paths 0]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  lappend summary [format "%-36s %8.1f ps  %s -> %s" $label [get_property $path slack] $start $end]
  set out [open $report_file a]
  puts $out "\n== $label"
  close $out
  report_checks -path_delay max -from $start_pin -to $end_pin -fields {slew cap fanout} -digits 1 >> $report_file
}

puts "Worst setup slack through each known risk at $report_corner:"
foreach line $summary {
  puts "  $line"
}
