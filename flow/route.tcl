# Routing: global route, detailed route and fill
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb

# Shift mode beside the functional one, so that repairs and reports see the scan ports too.
# The first mode takes over the constraints' default mode, which is then read again.
set_mode func
read_flow_sdc
read_sdc -mode shift [flow_env SDC_SHIFT constraints/pftau_shift.sdc]
define_scene shift_slow -mode shift -liberty [corner_libs SS]
define_scene shift_fast -mode shift -liberty [corner_libs FF]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# Global route, M8 and M9 left to the supply mesh
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $global_route_adjustment

# Stops the stage on any overflow, the last column of the congestion table's total
proc check_overflow {global_log report_file} {
  set overflow ""
  foreach line [split $global_log "\n"] {
    regexp {^Total\s+[0-9]+\s+[0-9]+\s+\S+\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $line -> overflow
  }
  set report [open $report_file a]
  puts $report $global_log
  close $report
  if {$overflow eq ""} {
    flow_fail "no congestion total in the global route's report"
  }
  if {$overflow != 0} {
    flow_fail "global route overflows by $overflow tracks, see $report_file"
  }
  puts "Global route overflow: $overflow"
}

file delete $report_dir/5_route_overflow.rpt $report_dir/5_route_global_timing.rpt
tee -variable global_log {global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose -allow_congestion}
check_overflow $global_log $report_dir/5_route_overflow.rpt

# Setup and hold on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement
tee -variable global_log {global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion.rpt -verbose}
check_overflow $global_log $report_dir/5_route_overflow.rpt

estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -file $report_dir/5_route_global_timing.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1]
  }
}

# Detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration \
  -or_seed $route_seed -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
set violations [detailed_route_num_drvs]
set report [open $report_dir/5_route_drc_count.rpt w]
puts $report "router violations $violations"
close $report
puts "Router violations: $violations"

# Fill every row, taps stay
filler_placement $filler_cells
global_connect
check_placement
check_supplies

write_stage 5_route

# Figures on the extracted routes, before the ECO
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef

# Worst and total negative slack by mode and corner
set summary [list "router violations $violations"]
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -quiet -variable ends \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -format end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $ends "\n"] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
    lappend summary [format "%-10s %-5s worst %8.1f ps  total negative %9.1f ps  failing %d" \
      $scene [dict get {max setup min hold} $delay] $worst $total $failing]
  }
}
set report [open $report_dir/5_route_summary.rpt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

