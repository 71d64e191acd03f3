# Abstract LEF and pin order file against the routed layout, and the layout's own port timing at SS

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc note {message} {
  puts "views_check: $message"
}

proc abort {message} {
  puts stderr "views_check: FAIL: $message"
  exit 1
}

# The routed design at SS, timed as the views were written: without the neighbours' drivers
set ::env(FLOW_CORNERS) {view SS}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set view_dir [flow_env VIEW_DIR $build_dir/views]
set check_dir [flow_env VIEW_CHECK_DIR $view_dir/check]
file mkdir $check_dir
set lef_file $view_dir/$design.lef
set pin_file $view_dir/${design}_pins.csv

foreach file [list $build_dir/6_final.odb $build_dir/6_final.slow.spef $lef_file $pin_file] {
  if {![file readable $file] || [file size $file] == 0} {
    abort "cannot read $file"
  }
}
set ::clock_tree_built 1
set ::pftau_view_without_drivers 1
read_db $build_dir/6_final.odb
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.slow.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Layout ports: shapes relative to the die corner, as the abstract gives them
set layout_pins {}
set layout_supplies {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set layout_supplies [$term getName] [lsort $shapes]
  } else {
    dict set layout_pins [$term getName] [list [$term getIoType] [lsort $shapes]]
  }
}

# Abstract LEF
if {[catch {read_lef $lef_file} message]} {
  abort "cannot read $lef_file: $message"
}
set abstract NULL
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster $design]
  if {$master ne "NULL"} {
    set abstract $master
  }
}
if {$abstract eq "NULL"} {
  abort "$lef_file holds no macro $design"
}
set width [$abstract getWidth]
set height [$abstract getHeight]
note "LEF size [um $width] x [um $height] um, layout die [um [$die dx]] x [um [$die dy]] um"
if {$width != [$die dx] || $height != [$die dy]} {
  fail "LEF size [um $width] x [um $height] um differs from the die [um [$die dx]] x [um [$die dy]] um"
}

proc pin_edge {box} {
  lassign $box layer x1 y1 x2 y2
  if {$y1 == 0} {
    return south
  }
  if {$y2 == $::height} {
    return north
  }
  if {$x1 == 0} {
    return west
  }
  if {$x2 == $::width} {
    return east
  }
  return inside
}

set lef_pins {}
set lef_supplies {}
foreach mterm [$abstract getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
  } else {
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
  }
}

# Signal pins against the layout
foreach name [dict keys $layout_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "port $name is missing from the LEF"
  }
}
dict for {name pin} $lef_pins {
  lassign $pin direction shapes
  if {![dict exists $layout_pins $name]} {
    fail "LEF pin $name is no port of the layout"
    continue
  }
  lassign [dict get $layout_pins $name] layout_direction layout_shapes
  if {$direction ne $layout_direction} {
    fail "LEF pin $name is $direction, the layout port $layout_direction"
  }
  if {$shapes ne $layout_shapes} {
    set lef_text [lmap shape $shapes {concat [lindex $shape 0] [lmap value [lrange $shape 1 end] {um $value}]}]
    set layout_text [lmap shape $layout_shapes {concat [lindex $shape 0] [lmap value [lrange $shape 1 end] {um $value}]}]
    fail "LEF pin $name at {$lef_text} differs from the layout's {$layout_text}"
  }
  if {[llength $shapes] != 1} {
    fail "LEF pin $name has [llength $shapes] shapes, not one"
  }
  foreach shape $shapes {
    if {[pin_edge $shape] eq "inside"} {
      fail "LEF pin $name does not touch the outline"
    }
  }
}

# Supply pins on the top power layer
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_supplies $name]} {
    fail "supply pin $name is missing from the LEF"
    continue
  }
  lassign [dict get $lef_supplies $name] type shapes
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  note "LEF supply $name: [llength $shapes] shapes on $layers"
  if {$type ne $use} {
    fail "supply pin $name is $type, not $use"
  }
  if {[llength $shapes] == 0 || $layers ne [list $pin_top_supply_layer]} {
    fail "supply pin $name has shapes on {$layers}, not on $pin_top_supply_layer alone"
  }
  if {[dict exists $layout_supplies $name] && $shapes ne [dict get $layout_supplies $name]} {
    fail "supply pin $name differs from the layout's $name shapes"
  }
}
foreach name [dict keys $lef_supplies] {
  if {$name ni {VDD VSS}} {
    fail "LEF has an unexpected supply pin $name"
  }
}

# Obstructions must cover every metal layer, so that the top routes over no part of the block
set covered {}
foreach box [$abstract getObstructions] {
  dict set covered [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $covered $layer]} {
    fail "LEF has no obstruction on $layer"
  }
}

# Pin order file against the LEF
set pin_name [file tail $pin_file]
set channel [open $pin_file]
set header [gets $channel]
if {$header ne "pin,edge,x_um,y_um,layer"} {
  close $channel
  abort "unexpected header in $pin_name: $header"
}
set listed {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
    close $channel
    abort "$pin_name line $line_number cannot be read: $line"
  }
  lassign $fields name edge x y layer
  if {[dict exists $listed $name]} {
    fail "$pin_name lists $name twice"
  }
  dict set listed $name 1
  if {![dict exists $lef_pins $name]} {
    fail "$pin_name lists $name, which the LEF lacks"
    continue
  }
  set shape [lindex [dict get $lef_pins $name] 1 0]
  lassign $shape lef_layer x1 y1 x2 y2
  set lef_x [expr {($x1 + $x2) / 2.0 / $dbu}]
  set lef_y [expr {($y1 + $y2) / 2.0 / $dbu}]
  if {$edge ne [pin_edge $shape] || $layer ne $lef_layer || abs($x - $lef_x) > 0.001 || abs($y - $lef_y) > 0.001} {
    fail [format "$pin_name puts %s at %s %.3f %.3f %s, the LEF at %s %.3f %.3f %s" \
      $name $edge $x $y $layer [pin_edge $shape] $lef_x $lef_y $lef_layer]
  }
}
close $channel
foreach name [dict keys $lef_pins] {
  if {![dict exists $listed $name]} {
    fail "$pin_name leaves out $name"
  }
}
note "pins: [dict size $lef_pins] signal pins in the LEF, [dict size $layout_pins] ports in the layout, [dict size $listed] in $pin_name"

# Pin order: the streams on the south edge, group after group from the west, each bus LSB first.
# Every other port (register port, clocks, resets, scan) is on the north edge.
set group_spans {}
foreach {group span} $south_groups {
  set xs {}
  set bits {}
  dict for {name pin} $lef_pins {
    if {![string match ${group}_* $name]} {
      continue
    }
    set shape [lindex $pin 1 0]
    if {[pin_edge $shape] ne "south"} {
      fail "pin $name is on the [pin_edge $shape] edge, not the south"
    }
    set x [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
    lappend xs $x
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend bits $bus [list $bit $x $name]
    }
  }
  if {[llength $xs] == 0} {
    fail "no pins of the $group group"
    continue
  }
  dict for {bus members} $bits {
    set previous -1
    foreach member [lsort -integer -index 0 $members] {
      if {[lindex $member 1] <= $previous} {
        fail "pin [lindex $member 2] breaks the LSB-first order from the west"
      }
      set previous [lindex $member 1]
    }
  }
  lappend group_spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
for {set index 1} {$index < [llength $group_spans]} {incr index} {
  lassign [lindex $group_spans $index-1] west_group - west_max
  lassign [lindex $group_spans $index] east_group east_min
  if {$west_max >= $east_min} {
    fail "the $west_group pins reach into the $east_group pins"
  }
}
set south_pattern "^([join [dict keys $south_groups] |])_"
dict for {name pin} $lef_pins {
  if {[regexp $south_pattern $name]} {
    continue
  }
  set edge [pin_edge [lindex $pin 1 0]]
  if {$edge ne "north"} {
    fail "pin $name is on the $edge edge, not the north"
  }
}

# Die and macros for the GDS check
set channel [open $check_dir/layout.tsv w]
puts $channel "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    puts $channel [join [list macro [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]] \t]
  }
}
close $channel

# Own port timing
# The views carry no clock uncertainty, which their user adds, so it is taken out here too to
# compare like with like.
set_clock_uncertainty 0 [all_clocks]
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc worst_end {args} {
  return [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
}

set clock_ports {}
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [$clock period]
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

set rows {}
set compared 0
foreach name [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set term [$block findBTerm $name]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set port [get_ports $name]
  set direction [string tolower [$term getIoType]]
  set net [$term getNet]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  set constant [sta::pin_case_logic_value [sta::get_port_pin $port]]
  set clock [expr {[dict exists $clock_ports $name] ? [dict get $clock_ports $name] : "-"}]
  set setup 0
  set hold 0
  set related -
  set kind -
  set own -
  if {$direction eq "input" && $clock eq "-"} {
    set late [worst_end -from $port -path_delay max]
    set early [worst_end -from $port -path_delay min]
    set setup [expr {$late ne ""}]
    set hold [expr {$early ne ""}]
    if {$setup} {
      set related [get_name [$late target_clk]]
      set kind [expr {[$late is_path_delay] ? "max_delay" : "clock"}]
      if {$kind eq "clock"} {
        # Latest arrival at the port that still meets setup, before the capturing edge
        set own [ps [expr {[$late target_clk_time] - [[[$late path] start_path] arrival] - [$late slack]}]]
      }
    }
  } elseif {$direction eq "output"} {
    set late [worst_end -to $port -path_delay max]
    set early [worst_end -to $port -path_delay min]
    set setup [expr {$late ne ""}]
    set hold [expr {$early ne ""}]
    if {$setup} {
      set kind [expr {[$late is_path_delay] ? "max_delay" : "clock"}]
      if {$kind eq "clock"} {
        set related [get_name [$late source_clk]]
        set launch [expr {[$late target_clk_time] - [dict get $periods [get_name [$late target_clk]]]}]
        set own [ps [expr {[$late data_arrival_time] - $launch}]]
      }
    }
  }
  if {$own ne "-"} {
    incr compared
  }
  lappend rows [join [list $name $direction $clock $loads $constant $setup $hold $kind $related $own] \t]
}
if {$compared == 0} {
  abort "no port is timed against a clock at its boundary"
}

# Clock-to-output once more without the OCV derates, which a view leaves to its user on every
# delay arc
unset_timing_derate
set table {}
foreach row $rows {
  lassign [split $row \t] name direction - - - - - kind
  set plain -
  if {$direction eq "output" && $kind eq "clock"} {
    set late [worst_end -to [get_ports $name] -path_delay max]
    set launch [expr {[$late target_clk_time] - [dict get $periods [get_name [$late target_clk]]]}]
    set plain [ps [expr {[$late data_arrival_time] - $launch}]]
  }
  lappend table "$row\t$plain"
}
set channel [open $check_dir/ports.tsv w]
puts $channel [join {port direction clock loads constant setup hold kind related own_ps own_underated_ps} \t]
puts $channel [join $table \n]
close $channel
set channel [open $check_dir/clocks.tsv w]
puts $channel [join {clock period_ps source} \t]
dict for {clock period} $periods {
  puts $channel "$clock\t[ps $period]\t[lindex [dict keys [dict filter $clock_ports value $clock]] 0]"
}
close $channel
note "own timing at SS: $compared ports timed against a clock at the boundary, written to $check_dir/ports.tsv"

# Verdict
foreach message $failures {
  puts stderr "views_check: FAIL: $message"
}
if {[llength $failures] > 0} {
  puts stderr "views_check: FAIL: LEF, pin order file and layout, failures: [llength $failures]"
  exit 1
}
note "PASS"
exit 0
