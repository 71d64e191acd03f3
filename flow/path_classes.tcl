# Setup endpoints of a routed layout by class, with the worst path of each, at SS
source [file join [file dirname [info script]] setup.tcl]

set class_db [flow_env CLASS_DB $build_dir/6_final.odb]
set spef_file [flow_env CLASS_SPEF $build_dir/6_final.slow.spef]
set report_file [flow_env CLASS_REPORT $build_dir/reports/path_classes.rpt]

foreach file [list $class_db $spef_file] {
  if {![file readable $file]} {
    flow_fail "input $file is missing"
  }
}

# The port budgets count from the registers' mean clock arrival, which the constraints find when
# they are read, so they are read again once the clocks are propagated and the wires extracted
set ::clock_tree_built 1
read_db $class_db
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
read_flow_sdc
set_propagated_clock [all_clocks]

# Classes, the first that matches a path's start and end takes it
set classes {
  sort_key      "link sort key: distance stage into the key registers"  {}                               {^u_link\.g_stage2\[[0-9]+\]\.key_q}
  accumulator   "link accumulator merge"                                {}                               {^u_link\.g_accumulator.*sum_q}
  cone_read     "candidate read into the cone lanes"                    {^u_cone\.cast_(pt|eta|phi)}     {}
  cone_add      "cone lanes' add stage into the lane sums"              {^u_cone\.add_}                  {^u_cone\.g_lane}
  distance      "track pair into the distance lanes"                    {^u_link\.pair_(eta|phi)}        {}
  bank_distance "cluster bank into the distance lanes"                  {^u_link\.g_bank}                {^u_link\.g_stage1}
  seed          "seed finder"                                           {^u_seed\.}                      {^u_seed\.}
  gate_enable   "clock-gate enables"                                    {}                               {/ENA$}
  input_port    "from an input port"                                    {^[a-z_]+(\[[0-9]+\])?$}         {}
  output_port   "to an output port"                                     {}                               {^[a-z_]+(\[[0-9]+\])?$}
}

proc path_class {start end} {
  global classes
  foreach {key label start_pattern end_pattern} $classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $key
    }
  }
  return other
}

proc unit_of {pin} {
  if {[regexp {^(u_[a-z_]+)} $pin -> unit]} {
    return $unit
  }
  if {[regexp {^[a-z_]+(\[[0-9]+\])?$} $pin]} {
    return port
  }
  return top
}

# One path an endpoint, every timed endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  flow_fail "no timed endpoint"
}
array set count {}
array set failing {}
array set worst {}
array set worst_path {}
array set other_units {}
set total 0
set total_failing 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key [path_class $start $end]
  incr total
  if {![info exists count($key)]} {
    set count($key) 0
    set failing($key) 0
    set worst($key) $slack
    set worst_path($key) [list $start $end]
  }
  incr count($key)
  if {$slack < 0} {
    incr failing($key)
    incr total_failing
  }
  if {$key eq "other"} {
    set units "[unit_of $start] -> [unit_of $end]"
    if {![info exists other_units($units)]} {
      set other_units($units) [list 0 $slack $start $end]
    }
    lset other_units($units) 0 [expr {[lindex $other_units($units) 0] + 1}]
  }
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Setup endpoints by class, database $class_db, parasitics $spef_file, constraints $sdc_file"
puts $out [format "%-14s %9s %7s %9s  %s" class endpoints failing "worst ps" "worst path"]
set lines {}
foreach {key label start_pattern end_pattern} [concat $classes {other "other" {} {}}] {
  if {[info exists count($key)]} {
    lappend lines [format "%-14s %9d %7d %9.1f  %s -> %s" $key $count($key) $failing($key) $worst($key) {*}$worst_path($key)]
  } else {
    lappend lines [format "%-14s %9d %7d %9s" $key 0 0 -]
  }
}
lappend lines [format "%-14s %9d %7d" total $total $total_failing]
puts $out [join $lines "\n"]
puts $out "\nOther endpoints by unit of start and end"
foreach units [lsort [array names other_units]] {
  lassign $other_units($units) n slack start end
  puts $out [format "  %-28s %6d %9.1f  %s -> %s" $units $n $slack $start $end]
}
close $out

foreach {key label start_pattern end_pattern} [concat $classes {other "other" {} {}}] {
  if {[info exists worst_path($key)]} {
    lassign $worst_path($key) start end
    set out [open $report_file a]
    puts $out "\n== $key: $label"
    close $out
    set from [get_pins -quiet $start]
    if {[llength $from] == 0} {
      set from [get_ports $start]
    }
    set to [get_pins -quiet $end]
    if {[llength $to] == 0} {
      set to [get_ports $end]
    }
    report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1 >> $report_file
  }
}
puts [join $lines "\n"]
