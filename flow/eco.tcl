# ECO on the routed design: extracted parasitics, last repairs, incremental route

# Parasitics of the routed design, read by every corner and mode from the kit's one set of rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -file $report_dir/6_eco_before.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format end -digits 1]
  }
}

# Pins of every net as routed, to find the nets that the repairs touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set eco_block [ord::get_db_block]
set routed_pins {}
set routed_cells {}
foreach inst [$eco_block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}
foreach net [$eco_block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Repairs, only where the extracted design misses a limit
proc worst_slack_of {delay} {
  tee -quiet -variable text [list report_worst_slack -$delay -digits 3]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    flow_fail "no worst slack in: $text"
  }
  return $slack
}
unset_case_analysis [get_ports $scan_enable_port]
tee -quiet -variable limit_log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports $scan_enable_port]
set limits_missed [regexp {VIOLATED} $limit_log]
set setup_missed [expr {[worst_slack_of max] < 0}]
set hold_missed [expr {[worst_slack_of min] < 0}]
puts "ECO: limits missed $limits_missed, setup missed $setup_missed, hold missed $hold_missed"

remove_fillers
global_route -start_incremental
if {$limits_missed} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
}
if {$setup_missed} {
  repair_timing -setup -setup_margin 0
}
if {$hold_missed} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 0
  set_dont_use $dont_use_cells
}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets whose pins were added, removed, resized or moved are routed again
set touched 0
foreach net [$eco_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter $route_end_iteration \
  -or_seed $route_seed -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
filler_placement $filler_cells
global_connect
