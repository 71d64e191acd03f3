# The rehearsal's change list: in the spare cluster of the fullest grid cell, a spare inverter and a
# spare NAND2 (other input tied high) in front of a flop's data pin that has the setup slack to pay
# for them, and the cluster's spare flop on the same net
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage [flow_env PICK_DATABASE $build_dir/6_final.odb]
set_propagated_clock [all_clocks]
read_spef -corner slow [flow_env PICK_SLOW_SPEF $build_dir/6_final.slow.spef]
read_spef -corner fast [flow_env PICK_FAST_SPEF $build_dir/6_final.fast.spef]
set output [flow_env PICK_OUTPUT spares/rehearsal.eco]
set release [flow_env PICK_RELEASE 1.3]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(12.0 * $dbu)}]
set setup_need 80.0
set hold_need 15.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fullest grid cell, from the density by region (make spares-room)
set room_report [flow_env PICK_ROOM $build_dir/spare_room.txt]
if {![file readable $room_report]} {
  flow_fail "density report $room_report is missing"
}
set handle [open $room_report]
set fullest ""
set fullest_used 0.0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^room: (c[0-9]+_r[0-9]+)\s+\S+\s+\S+\s+\S+\s+\S+\s+([0-9.]+)$} $line -> bin used] && $used > $fullest_used} {
    set fullest ${spare_prefix}_$bin
    set fullest_used $used
  }
}
close $handle
if {$fullest eq ""} {
  flow_fail "no grid cell in $room_report"
}
set tie [$block findInst ${fullest}_tielo]
if {$tie eq "NULL"} {
  flow_fail "no spare cluster $fullest"
}
lassign [center $tie] cx cy
puts [format "Pick: cluster %s at (%.2f, %.2f), its grid cell %.1f%% used" $fullest \
  [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $fullest_used]

# Flop data pins near the cluster, with drivers near it too
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Synchronizer stages have untimed data pins, and stay out
  if {![string match SDFH* $master] || [string match ${spare_prefix}_* [$inst getName]] || [string match *sync* [$inst getName]]} {
    continue
  }
  lassign [center $inst] x y
  set load_distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$load_distance > $reach} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [regexp {^TIE} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [center $driver] dx dy
  set detour [expr {$load_distance + abs($dx - $cx) + abs($dy - $cy)}]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup >= $setup_need && $setup < 1e6 && $hold >= $hold_need && $hold < 1e6} {
    lappend candidates [list $detour [$inst getName] [$net getName] $setup $hold]
  }
}
if {[llength $candidates] == 0} {
  flow_fail "no flop data pin within 12 um of $fullest has $setup_need ps of setup and $hold_need ps of hold slack"
}
set candidates [lsort -integer -index 0 $candidates]
foreach candidate [lrange $candidates 0 9] {
  lassign $candidate detour flop net setup hold
  puts [format "Pick: %-48s net %-40s detour %5.1f um  setup %6.1f ps  hold %5.1f ps" $flop $net \
    [expr {double($detour) / $dbu}] $setup $hold]
}

# The spare flop's clock gate, if it stands behind one
set gate NULL
set clock_net [[[$block findInst ${fullest}_dff_0] findITerm CLK] getNet]
for {set depth 0} {$depth < 8 && $clock_net ne "NULL" && $gate eq "NULL"} {incr depth} {
  set driver NULL
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} {
    break
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set gate $driver
  } else {
    set clock_net [[$driver findITerm A] getNet]
  }
}

# Change list
lassign [lindex $candidates 0] detour flop net setup hold
set handle [open $output w]
puts $handle "# Rehearsal of the metal-only ECO on release $release. A spare inverter and a spare NAND2, whose"
puts $handle "# second input stays tied high, make a buffer in front of one flop's data pin, and the"
puts $handle "# cluster's spare flop takes the same net on its data pin. The function does not change."
if {$gate ne "NULL"} {
  puts $handle "# The spare flop's clock gate opens, its enable moved from its tie-low to the tie-high beside it."
}
puts $handle [format "# Before the change the pin's net is %s, with %.1f ps of setup slack (SS) and %.1f ps" $net $setup $hold]
puts $handle "# of hold slack (FF). net_of names the net that a pin has in release $release."
puts $handle "# Generated by flow/spare_pick.tcl from release $release's routed layout; do not edit."
puts $handle "use ${fullest}_inv_0"
puts $handle "use ${fullest}_nand2_0"
puts $handle "use ${fullest}_dff_0"
puts $handle "net spare_eco_inverted"
puts $handle "net spare_eco_buffered"
puts $handle "connect ${fullest}_inv_0 A net_of $flop D"
puts $handle "connect ${fullest}_inv_0 Y spare_eco_inverted"
puts $handle "connect ${fullest}_nand2_0 A spare_eco_inverted"
puts $handle "connect ${fullest}_nand2_0 Y spare_eco_buffered"
puts $handle "connect $flop D spare_eco_buffered"
puts $handle "connect ${fullest}_dff_0 D net_of $flop D"
if {$gate ne "NULL"} {
  set low [[[$gate findITerm ENA] getNet] getName]
  if {![regsub {_low$} $low _high high] || [$block findNet $high] eq "NULL"} {
    flow_fail "the enable of [$gate getName] is on $low, which has no tie-high beside it"
  }
  puts $handle "use [$gate getName]"
  puts $handle "connect [$gate getName] ENA $high"
}
close $handle
puts "Pick: change list written to $output"
