# Liberty view of one corner read back: its ports and arcs against the layout's, and at SS its
# port timing against the layout's own

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc note {message} {
  puts "views_liberty: $message"
}

proc abort {message} {
  puts stderr "views_liberty: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    abort "$name is not set"
  }
  return $default
}

set repo [file dirname [file dirname [file normalize [info script]]]]
set design [env_or DESIGN pftau]
set corner [env_or VIEW_CORNER ""]
set view_dir [env_or VIEW_DIR ""]
set check_dir [env_or VIEW_CHECK_DIR $view_dir/check]
set limit_ps [env_or VIEW_TIMING_LIMIT_PS 2]
set library_file $view_dir/${design}_$corner.lib
set_thread_count [env_or THREADS 4]

# Ports as the layout check found them
proc read_table {file} {
  if {![file readable $file]} {
    abort "cannot read $file (the layout check writes it)"
  }
  set channel [open $file]
  set header [split [gets $channel] \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      close $channel
      abort "$file: cannot read the line '$line'"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

set ports {}
foreach row [read_table $check_dir/ports.tsv] {
  dict set ports [dict get $row port] $row
}
set periods {}
foreach row [read_table $check_dir/clocks.tsv] {
  dict set periods [dict get $row clock] [list [dict get $row period_ps] [dict get $row source]]
}
if {[dict size $ports] == 0 || [dict size $periods] == 0} {
  abort "$check_dir lists no ports or no clocks"
}

# Library
if {![file readable $library_file] || [file size $library_file] == 0} {
  abort "cannot read $library_file"
}
if {[catch {read_liberty $library_file} message]} {
  abort "cannot read $library_file: $message"
}
set library [sta::find_liberty ${design}_$corner]
if {$library eq "NULL" || $library eq ""} {
  abort "$library_file holds no library ${design}_$corner"
}
set cell [$library find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
  abort "$library_file holds no cell $design"
}

# Ports
set directions {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  set direction [get_property $pin direction]
  if {$direction in {input output}} {
    dict set directions [get_name $pin] $direction
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $directions $name]} {
    fail "port $name is missing from the Liberty view"
  } elseif {[dict get $directions $name] ne [dict get $ports $name direction]} {
    fail "port $name is [dict get $directions $name] in the Liberty view, [dict get $ports $name direction] in the layout"
  }
}
foreach name [dict keys $directions] {
  if {![dict exists $ports $name]} {
    fail "Liberty pin $name is no port of the layout"
  }
}

# Arcs by the pin they end on, with the pins they start from
set kinds {setup setup recovery setup hold hold removal hold "Reg Clk to Q" output combinational output}
set arcs {}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  set to [[$arc_set to] name]
  if {[dict exists $kinds $role]} {
    set kind [dict get $kinds $role]
    dict set arcs $to $kind [[$arc_set from] name] 1
  }
}

# Bits of a bus are listed as one range
proc compact {names} {
  set buses {}
  set singles {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend singles $name
    }
  }
  set words $singles
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    set start [lindex $bits 0]
    set previous $start
    foreach bit [concat [lrange $bits 1 end] end] {
      if {$bit ne "end" && $bit == $previous + 1} {
        set previous $bit
        continue
      }
      lappend words [expr {$start == $previous ? "$bus\[$start\]" : "$bus\[$previous:$start\]"}]
      set start $bit
      set previous $bit
    }
  }
  return [join $words " "]
}

set unloaded {}
set held {}
set setup_only {}
set counts {setup 0 hold 0 output 0 clock 0}
dict for {name port} $ports {
  set has_setup [dict exists $arcs $name setup]
  set has_hold [dict exists $arcs $name hold]
  set has_output [dict exists $arcs $name output]
  dict for {kind present} [list setup $has_setup hold $has_hold output $has_output] {
    if {$present} {
      dict incr counts $kind
    }
  }
  if {[dict get $port clock] ne "-"} {
    dict incr counts clock
    continue
  }
  # Arcs start at the clock that the layout times the port against
  set related [dict get $port related]
  if {$related ne "-"} {
    set source [lindex [dict get $periods $related] 1]
    set kind [expr {[dict get $port direction] eq "output" ? "output" : "setup"}]
    if {[dict exists $arcs $name $kind] && ![dict exists $arcs $name $kind $source]} {
      fail "the $kind arcs of $name start at [dict keys [dict get $arcs $name $kind]], not at $source"
    }
  }
  if {[dict get $port direction] eq "output"} {
    if {!$has_output} {
      fail "output $name has no clock-to-output arc"
    }
    continue
  }
  set timed_late [dict get $port setup]
  set timed_early [dict get $port hold]
  if {$has_setup && !$timed_late} {
    fail "input $name has a setup arc, but the layout has no late check from it"
  }
  if {$has_hold && !$timed_early} {
    fail "input $name has a hold arc, but the layout has no early check from it"
  }
  if {!$has_setup && $timed_late} {
    fail "input $name has no setup arc, but the layout times it"
  }
  if {!$has_hold && $timed_early} {
    fail "input $name has no hold arc, but the layout times it"
  }
  if {$has_setup || $has_hold} {
    if {!$has_hold && !$timed_early} {
      lappend setup_only $name
    }
    continue
  }
  # An input without arcs passes only where the layout times nothing from it either
  if {$timed_late || $timed_early} {
    continue
  }
  if {[dict get $port loads] == 0} {
    lappend unloaded $name
  } elseif {[dict get $port constant] in {0 1}} {
    lappend held "$name=[dict get $port constant]"
  } else {
    fail "input $name has no arc and is neither unloaded nor held constant"
  }
}
note [format "%s %s: %d ports, %d with setup, %d with hold, %d outputs with clock-to-output, %d clocks" \
  $corner [file tail $library_file] [dict size $directions] [dict get $counts setup] [dict get $counts hold] \
  [dict get $counts output] [dict get $counts clock]]
note "$corner arc sets by role: [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
if {[llength $unloaded] > 0} {
  note "$corner without arcs, driving no cell in the layout: [compact $unloaded]"
}
if {[llength $held] > 0} {
  note "$corner without arcs, held by the mode's case analysis: [join $held { }]"
}
if {[llength $setup_only] > 0} {
  note "$corner setup without hold, no early check in the layout either: [compact $setup_only]"
}

# Port timing of the view against the layout's own, at SS only
if {$corner eq "SS"} {
  # The view stands alone in a wrapper with the same port loads and propagated clocks, so each
  # arc is taken from the clock pin itself
  set buses {}
  dict for {name direction} $directions {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_directions $base $direction
    } else {
      dict set buses $name {}
      dict set bus_directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $bus_directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set channel [file tempfile wrapper [file join $check_dir wrapper.v]]
  puts $channel "module ${design}_view_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_view (\n[join $connections ,\n]\n  );\nendmodule"
  close $channel
  set status [catch {
    read_verilog $wrapper
    link_design ${design}_view_top
  } message]
  file delete $wrapper
  if {$status} {
    abort "cannot link the Liberty view in a wrapper: $message"
  }

  dict for {clock value} $periods {
    lassign $value period source
    create_clock -name $clock -period $period [get_ports $source]
  }
  set_propagated_clock [all_clocks]
  set ::pftau_view_without_drivers 1
  source $repo/constraints/${design}_ports.sdc
  dict for {name port} $ports {
    if {[dict get $port kind] ne "clock" || [dict get $port own_ps] eq "-"} {
      continue
    }
    if {[dict get $port direction] eq "input"} {
      set_input_delay 0 -clock [dict get $port related] [get_ports $name]
    } else {
      set_output_delay 0 -clock [dict get $port related] [get_ports $name]
    }
  }

  set bounded [lmap {name port} $ports {
    if {[dict get $port kind] ne "max_delay"} continue
    set name
  }]
  note "SS ports bounded by a maximum delay, not compared: [compact $bounded]"

  # Setup of an input: latest arrival at the port before the capturing edge.
  # Clock-to-output: arrival at the output after the launching edge.
  set rows {}
  dict for {name port} $ports {
    set own [dict get $port own_ps]
    if {[dict get $port kind] ne "clock" || $own eq "-"} {
      continue
    }
    set direction [dict get $port direction]
    if {$direction eq "input"} {
      set end [lindex [find_timing_paths -from [get_ports $name] -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    } else {
      set end [lindex [find_timing_paths -to [get_ports $name] -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    }
    if {$end eq ""} {
      fail "the Liberty view times no path at $name"
      continue
    }
    set period [lindex [dict get $periods [get_name [$end target_clk]]] 0]
    if {$direction eq "input"} {
      set view [sta::time_sta_ui [expr {[$end target_clk_time] - [[[$end path] start_path] arrival] - [$end slack]}]]
      set reference $own
    } else {
      set view [expr {[sta::time_sta_ui [expr {[$end data_arrival_time] - [$end target_clk_time]}]] + $period}]
      set reference [dict get $port own_underated_ps]
      if {![string is double -strict $reference]} {
        fail "the layout check gave no underated clock-to-output for $name"
        continue
      }
    }
    lappend rows [list $name $direction $own $reference $view [expr {$view - $own}] [expr {$view - $reference}]]
  }
  set channel [open $check_dir/timing_SS.tsv w]
  puts $channel [join {port direction own_ps own_compared_ps view_ps view_minus_own_ps view_minus_compared_ps} \t]
  foreach row $rows {
    puts $channel [join [list {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 end] {format %.2f $value}]] \t]
  }
  close $channel

  # The view's setup arcs carry the block's OCV derates, which its user can't apply to a check.
  # Its clock-to-output arcs carry none, since its user derates them as any cell delay. So the
  # limit holds setup against the layout as constrained, and clock-to-output against the layout
  # without derates.
  proc spread {rows direction column} {
    set picked [lmap row $rows {
      if {[lindex $row 1] ne $direction} continue
      list [lindex $row 0] [expr {abs([lindex $row $column])}] [lindex $row $column]
    }]
    if {[llength $picked] == 0} {
      return {}
    }
    set sorted [lsort -real -index 1 $picked]
    set worst [lindex $sorted end]
    return [list [llength $sorted] [lindex $worst 0] [lindex $worst 2] [lindex $sorted [expr {[llength $sorted] / 2}] 1]]
  }
  foreach {direction label} {input "input setup" output "clock-to-output"} {
    set raw [spread $rows $direction 5]
    set compared [spread $rows $direction 6]
    if {[llength $compared] == 0} {
      fail "no $label is compared"
      continue
    }
    lassign $raw count raw_port raw_worst raw_median
    lassign $compared count port worst median
    note [format "SS %s over %d ports, view minus layout as constrained: worst %+.2f ps (%s), median %.2f ps" \
      $label $count $raw_worst $raw_port $raw_median]
    if {$direction eq "output"} {
      note [format "SS %s, view minus layout without OCV derates: worst %+.2f ps (%s), median %.2f ps" \
        $label $worst $port $median]
    }
    if {abs($worst) > $limit_ps} {
      fail [format "%s of %s in the view is %+.2f ps from the layout's own, more than %s ps" $label $port $worst $limit_ps]
    }
  }
}

# Verdict
foreach message $failures {
  puts stderr "views_liberty: FAIL: $message"
}
if {[llength $failures] > 0} {
  puts stderr "views_liberty: FAIL: $corner view, failures: [llength $failures]"
  exit 1
}
note "$corner PASS"
exit 0
