# Functional ECO on a routed layout: the cones of the patched RTL's new registers are carried into
# the start database, placed in free sites near their cone, joined to the scan chains and routed
# incrementally. No cell of the start database moves.
source [file join [file dirname [info script]] setup.tcl]

set start_database [flow_env ECO_START build/pftau/6_final.odb]
set cones_file [flow_env ECO_CONES $build_dir/eco_cones.tcl]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/6_*.rpt]

set ::clock_tree_built 1
load_stage $start_database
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
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $global_route_adjustment

if {![file readable $cones_file]} {
  flow_fail "cone list $cones_file is missing"
}
source $cones_file
puts "ECO: [llength $eco_flops] registers, [llength $eco_gates] gates, [llength $eco_macro_pins] macro pins"

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Start state: every cell with its master and place, every net with its pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# The start's own parasitics, to choose among the nets that carry one signal
set start_spef [flow_env ECO_START_SPEF [file rootname $start_database].slow.spef]
if {![file readable $start_spef]} {
  flow_fail "parasitics $start_spef of the start are missing"
}
read_spef $start_spef

proc worst_slack {delay scene args} {
  tee -quiet -variable text [list report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 3 {*}$args]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Edits from here on are routed incrementally
global_route -start_incremental

# Start instances by register name; synthesis suffixes may differ
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_start_inst {name} {
  global block
  foreach form [list [escaped $name] $name] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  set key [lindex [split $name \$] 0]
  foreach candidate [$block getInsts] {
    if {[lindex [split [$candidate getName] \$] 0] eq $key} {
      return $candidate
    }
  }
  flow_fail "register $name is not in the start layout"
}

proc inst_center {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc net_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Nets that carry the same signal through buffers and inverter pairs (repair and clock trees)
proc driven_nets {net pattern} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend outputs $out
      }
    }
  }
  return $outputs
}

proc buffered_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set next [driven_nets $net {^(BUF|HB)}]
    foreach inverted [driven_nets $net {^INV}] {
      lappend next {*}[driven_nets $inverted {^INV}]
    }
    foreach out $next {
      if {[lsearch -exact $nets $out] < 0} {
        lappend nets $out
      }
    }
  }
  return $nets
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A new load goes on the nearest copy of its signal that has setup slack to spare, so that a
# critical path of the start keeps its load.
set spare_slack 60.0
# Sign-off extraction reads slews a few percent above the router's
set eco_slew_margin 5
proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pins] == 0} {
        return 1e9
      }
      set slack [worst_slack max slow -through $pins]
      return [expr {$slack eq "" ? 1e9 : $slack}]
    }
  }
  return 1e9
}

proc quiet_net {nets x y} {
  global spare_slack
  set spare {}
  set best_slack -1e9
  set best ""
  foreach net $nets {
    set slack [net_slack $net]
    if {$slack >= $spare_slack} {
      lappend spare $net
    }
    if {$slack > $best_slack} {
      set best_slack $slack
      set best $net
    }
  }
  if {[llength $spare] > 0} {
    return [nearest_net $spare $x $y]
  }
  return $best
}

# Clock leaf nets below a clock gate: the buffered nets that reach a register clock pin
proc clock_leaves {gate_name} {
  global block
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    flow_fail "clock gate $gate_name is not in the start layout"
  }
  set leaves {}
  foreach net [buffered_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    flow_fail "clock gate $gate_name reaches no register"
  }
  return $leaves
}

# Anchor of a reference to the start layout, for the first placement estimate
proc ref_anchor {ref} {
  global block
  switch [lindex $ref 0] {
    register {
      return [inst_center [find_start_inst [lindex $ref 1]]]
    }
    macro {
      return [inst_center [$block findInst [lindex $ref 1]]]
    }
    default {
      return {}
    }
  }
}

# New cells
# Registers take the scan twin that the flow's swap uses; gates keep their synthesized masters.
set new_cells {}
foreach entry $eco_flops {
  lassign $entry name master pins
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.+)$} $master -> flop vt] || ![dict exists $scan_swap $flop]} {
    flow_fail "register $name of $master has no scan twin"
  }
  dict set new_cells $name [list [dict get $scan_swap $flop]_ASAP7_75t_$vt $pins register]
}
foreach entry $eco_gates {
  lassign $entry name master pins
  dict set new_cells $name [list $master $pins gate]
}
foreach entry $eco_macro_pins {
  lassign $entry macro pin ref
  dict set new_cells "$macro/$pin" [list "" [list $pin $ref] pin]
}

# Places: each new cell at the mean of the cells it connects to, anchored by the start cells
set net_members {}
dict for {name cell} $new_cells {
  foreach {pin ref} [lindex $cell 1] {
    if {[lindex $ref 0] eq "new"} {
      dict lappend net_members [lindex $ref 1] $name
    }
  }
}
set position {}
dict for {name cell} $new_cells {
  if {[lindex $cell 2] eq "pin"} {
    dict set position $name [inst_center [$block findInst [lindex [split $name /] 0]]]
  }
}
# A register also leans toward the registers of its own clock gate, which are its lane's or unit's,
# unless the gate serves a whole unit.
proc gate_sinks_center {gate_name} {
  global block
  set points {}
  foreach net [clock_leaves $gate_name] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  if {[llength $points] > 200} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set anchors {}
dict for {name cell} $new_cells {
  set points {}
  foreach {pin ref} [lindex $cell 1] {
    set anchor [ref_anchor $ref]
    if {$anchor ne ""} {
      lappend points [list {*}$anchor 1.0]
    }
    if {[lindex $ref 0] eq "clock"} {
      set center [gate_sinks_center [lindex $ref 1]]
      if {$center ne ""} {
        lappend points [list {*}$center 3.0]
      }
    }
  }
  dict set anchors $name $points
}
lassign [inst_center [$block findInst u_cone.u_region_gate.u_icg]] start_x start_y
dict for {name cell} $new_cells {
  if {![dict exists $position $name]} {
    dict set position $name [list $start_x $start_y]
  }
}
for {set round 0} {$round < 40} {incr round} {
  dict for {name cell} $new_cells {
    if {[lindex $cell 2] eq "pin"} {
      continue
    }
    set points [dict get $anchors $name]
    foreach {pin ref} [lindex $cell 1] {
      if {[lindex $ref 0] eq "new"} {
        set members [dict get $net_members [lindex $ref 1]]
        set weight [expr {1.0 / max(1, [llength $members] - 1)}]
        foreach member $members {
          if {$member ne $name} {
            lappend points [list {*}[dict get $position $member] $weight]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0.0
      foreach point $points {
        lassign $point px py weight
        set sum_x [expr {$sum_x + $weight * $px}]
        set sum_y [expr {$sum_y + $weight * $py}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
      dict set position $name [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
  }
}

# Instances and nets
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A start signal that feeds several new loads, or whose copies all lie on critical paths, feeds
# them through one new buffer, so that its own net gains a single short load.
set tap_buffer BUFx2_ASAP7_75t_R
set tap_loads 3
set taps {}
proc signal_net {ref x y} {
  global block taps ref_users position spare_slack tap_buffer tap_loads db units
  if {[dict exists $taps $ref]} {
    return [dict get $taps $ref]
  }
  if {[lindex $ref 0] eq "register"} {
    set inst [find_start_inst [lindex $ref 1]]
    set root [[$inst findITerm [lindex $ref 2]] getNet]
  } else {
    set term [$block findBTerm [lindex $ref 1]]
    set root [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  }
  if {$root eq "NULL"} {
    flow_fail "signal $ref drives no net"
  }
  set users [dict get $ref_users $ref]
  set sum_x 0.0
  set sum_y 0.0
  foreach user $users {
    lassign [dict get $position $user] ux uy
    set sum_x [expr {$sum_x + $ux}]
    set sum_y [expr {$sum_y + $uy}]
  }
  set center_x [expr {$sum_x / [llength $users]}]
  set center_y [expr {$sum_y / [llength $users]}]
  set net [quiet_net [buffered_nets $root] $center_x $center_y]
  if {[llength $users] < $tap_loads && [net_slack $net] >= $spare_slack} {
    return $net
  }
  # The buffer stands at the pin of that net nearest to its loads
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    set distance [expr {abs($px - $center_x) + abs($py - $center_y)}]
    if {$distance < $best} {
      set best $distance
      set place [list $px $py]
    }
  }
  set index [dict size $taps]
  set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_tap_$index]
  $buffer setLocation [expr {round([lindex $place 0] * $units)}] [expr {round([lindex $place 1] * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block eco_tap_net_$index]
  [$buffer findITerm Y] connect $out
  dict set taps $ref $out
  global created
  lappend created $buffer
  return $out
}

# A new register joins the nearest leaf of its clock gate's tree. A leaf at the fanout limit gets a
# small buffer beside its own, on the same input, for the new registers. A copy of the leaf buffer
# loaded the gate enough to take 8 ps of hold from paths into the lane.
set clock_fanout 32
set clock_twin_buffer BUFx2_ASAP7_75t_L
set clock_twins {}
proc clock_net {gate x y} {
  global block clock_fanout clock_twins clock_twin_buffer db units created
  set leaf [nearest_net [clock_leaves $gate] $x $y]
  set loads [expr {[llength [$leaf getITerms]] - 1}]
  if {$loads < $clock_fanout} {
    return $leaf
  }
  if {[dict exists $clock_twins [$leaf getName]]} {
    return [dict get $clock_twins [$leaf getName]]
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    flow_fail "clock leaf [$leaf getName] is full and has no buffer beside which to start another"
  }
  set index [dict size $clock_twins]
  set twin [odb::dbInst_create $block [$db findMaster $clock_twin_buffer] eco_clkbuf_$index]
  set box [$driver getBBox]
  $twin setLocation [$box xMin] [$box yMin]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set out [odb::dbNet_create $block eco_clknet_$index]
  $out setSigType CLOCK
  [$twin findITerm Y] connect $out
  dict set clock_twins [$leaf getName] $out
  lappend created $twin
  return $out
}

proc ref_net {ref x y} {
  global block
  switch [lindex $ref 0] {
    new {
      return [eco_net [lindex $ref 1]]
    }
    register -
    port {
      return [signal_net $ref $x $y]
    }
    macro {
      return [[[$block findInst [lindex $ref 1]] findITerm [lindex $ref 2]] getNet]
    }
    clock {
      return [clock_net [lindex $ref 1] $x $y]
    }
  }
  flow_fail "unknown reference $ref"
}

set ref_users {}
dict for {name cell} $new_cells {
  if {[lindex $cell 2] eq "pin"} {
    continue
  }
  foreach {pin ref} [lindex $cell 1] {
    if {[lindex $ref 0] in {register port}} {
      dict lappend ref_users $ref $name
    }
  }
}

set created {}
dict for {name cell} $new_cells {
  lassign $cell master_name pins kind
  lassign [dict get $position $name] x y
  if {$kind eq "pin"} {
    lassign [split $name /] macro_name pin_name
    set iterm [[$block findInst $macro_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
      flow_fail "macro pin $name is missing"
    }
    $iterm disconnect
    $iterm connect [ref_net [lindex $pins 1] $x $y]
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "cell $master_name is not in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "instance $name is already in the start layout"
  }
  if {$kind eq "register"} {
    set name [escaped $name]
    dict set position $name [list $x $y]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$master_name has no pin $pin"
    }
    $iterm connect [ref_net $ref $x $y]
  }
  lappend created $inst
}
puts "ECO: [llength $created] cells created"

# Scan
# The chains are traced from their scan inputs through the delay cells of their links.
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list OUT $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF} $master]} {
      lappend found [list $inst $iterm $iterm]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
      foreach item [scan_next [[$inst findITerm Y] getNet]] {
        lappend found [list [lindex $item 0] $iterm [lindex $item 2]]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  global block scan_in_pattern
  set term [$block findBTerm [format $scan_in_pattern $index]]
  set net [$term getNet]
  set chain {}
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      flow_fail "chain $index has [llength $next] links after [llength $chain] flops"
    }
    lassign [lindex $next 0] inst entry terminal
    if {$inst eq "OUT"} {
      return [list $chain [list $entry $terminal]]
    }
    lappend chain [list $inst [list $entry $terminal]]
    set net [[$inst findITerm QN] getNet]
  }
}

set scan_enable_nets [buffered_nets [[$block findBTerm $scan_enable_port] getNet]]
set cfg_registers {}
foreach net [buffered_nets [[$block findBTerm cfg_clk] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set cfg_registers [$inst getName] 1
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      foreach gated [buffered_nets [[$inst findITerm GCLK] getNet]] {
        foreach gated_iterm [$gated getITerms] {
          dict set cfg_registers [[$gated_iterm getInst] getName] 1
        }
      }
    }
  }
}
set chains {}
set outs {}
set core_chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $index] chain out
  dict set chains $index $chain
  dict set outs $index $out
  if {![dict exists $cfg_registers [[lindex $chain 0 0] getName]]} {
    lappend core_chains $index
  }
}
set lengths_before [lmap index $core_chains {llength [dict get $chains $index]}]
set chain_order {}
foreach index $core_chains {
  dict set chain_order $index [lmap link [dict get $chains $index] {lindex $link 0}]
}

# The check of the chains wants the core chains within one flop of each other, as the stitch cut
# them, so each chain takes as many new registers as it lacks. A register goes ahead of the
# nearest flop of its chain that is not a synchronizer stage. A chain far from the new logic
# takes its register at the head instead, so that the long wires are the scan input's and the new
# register's, never a functional net of the start.
set total [llength $eco_flops]
foreach index $core_chains {
  incr total [llength [dict get $chains $index]]
}
set base [expr {$total / [llength $core_chains]}]
set room {}
set spare [expr {$total % [llength $core_chains]}]
foreach index $core_chains {
  dict set room $index [expr {$base - [llength [dict get $chains $index]]}]
  if {[dict get $room $index] < 0} {
    flow_fail "chain $index is already longer than $base flops"
  }
}
set far_distance 40.0
set scan_buffer BUFx4_ASAP7_75t_R
set choices {}
foreach entry $eco_flops {
  set name [escaped [lindex $entry 0]]
  lassign [dict get $position $name] x y
  foreach index $core_chains {
    set best 1e9
    set best_position 0
    set position_in_chain 0
    foreach link [dict get $chains $index] {
      set candidate [lindex $link 0]
      if {![regexp {sync} [$candidate getName]]} {
        lassign [inst_center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
          set best $distance
          set best_position $position_in_chain
        }
      }
      incr position_in_chain
    }
    if {$best > $far_distance} {
      set best_position 0
    }
    lappend choices [list $best $name $index $best_position]
  }
}

set placed_flops {}
set spare_taken {}
set scan_links {}
foreach choice [lsort -real -index 0 $choices] {
  lassign $choice distance name index position_in_chain
  if {[dict exists $placed_flops $name]} {
    continue
  }
  if {[dict get $room $index] == 0} {
    if {$spare == 0 || [dict exists $spare_taken $index]} {
      continue
    }
    incr spare -1
    dict set spare_taken $index 1
    dict incr room $index
  }
  dict incr room $index -1
  dict set placed_flops $name 1
  set inst [$block findInst $name]
  lassign [dict get $position $name] x y
  set chain [dict get $chains $index]
  # Insertion points can shift as earlier registers join the same chain
  set next_link ""
  foreach link $chain {
    if {$next_link eq "" && [lindex $link 0] eq [lindex [dict get $chain_order $index] $position_in_chain]} {
      set next_link $link
    }
  }
  lassign $next_link next next_pins
  set next_si [lindex $next_pins 1]
  set previous [$next_si getNet]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  if {$distance > $far_distance} {
    # The scan input's last delay cell is weak, so a buffer at the old head drives the long wire
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] eco_scan_[llength $scan_links]]
    set box [$next getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block eco_scan_net_[llength $scan_links]]
    [$buffer findITerm Y] connect $previous
    lappend created $buffer
  }
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect [nearest_net $scan_enable_nets $x $y]
  set at [lsearch -exact [lmap link $chain {lindex $link 0}] $next]
  dict set chains $index [linsert $chain $at [list $inst [list [$inst findITerm SI] [$inst findITerm SI]]]]
  lappend scan_links [list $name [$next getName] $index [format %.1f $distance]]
}
if {[dict size $placed_flops] != [llength $eco_flops]} {
  flow_fail "[expr {[llength $eco_flops] - [dict size $placed_flops]}] new registers found no chain"
}
set lengths_after [lmap index $core_chains {llength [dict get $chains $index]}]
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
  flow_fail "core chains of $lengths_after flops differ by more than one"
}
puts "ECO: core chains of $lengths_before flops become $lengths_after"

set report [open $report_dir/6_eco_scan.rpt w]
foreach link $scan_links {
  puts $report "[lindex $link 0] ahead of [lindex $link 1] on chain [lindex $link 2], [lindex $link 3] um from it"
}
puts $report "core chains before: $lengths_before"
puts $report "core chains after:  $lengths_after"
close $report

# Placement
# Fillers give way around each new cell, the new cells are legalized with every other cell locked,
# and the fillers come back in the gaps that are left.
proc clear_fillers {insts} {
  global block units row_height
  set fillers_by_row {}
  foreach inst [$block getInsts] {
    if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
      dict lappend fillers_by_row [[$inst getBBox] yMin] $inst
    }
  }
  set margin_x [expr {round(6.0 * $units)}]
  set margin_y [expr {round(1.2 * $units)}]
  set row_span [expr {round($row_height * $units)}]
  set cleared 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $margin_x}]
    set x_high [expr {[$box xMax] + $margin_x}]
    set y_low [expr {[$box yMin] - $margin_y}]
    set y_high [expr {[$box yMax] + $margin_y}]
    dict for {row fillers} $fillers_by_row {
      if {$row >= $y_high || $row + $row_span <= $y_low} {
        continue
      }
      set kept {}
      foreach filler $fillers {
        set filler_box [$filler getBBox]
        if {[$filler_box xMax] > $x_low && [$filler_box xMin] < $x_high} {
          odb::dbInst_destroy $filler
          incr cleared
        } else {
          lappend kept $filler
        }
      }
      dict set fillers_by_row $row $kept
    }
  }
  puts "ECO: $cleared filler cells removed around [llength $insts] new cells"
}

proc place_new_cells {movable} {
  global block
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}

# Every net whose pins changed since the start is routed again
proc route_touched_nets {} {
  global block start_pins report_dir route_end_iteration route_seed signal_bottom_layer signal_top_layer
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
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
  return $touched
}

clear_fillers $created
place_new_cells $created
set touched [route_touched_nets]

# Hold
# Flop-to-flop paths of the new registers, scan links included, can be short. Misses are mended
# with delay cells on the routed and extracted layout, and the new cells are placed and routed again.
proc worst_hold {} {
  set worst 1e9
  foreach scene {fast shift_fast} {
    set slack [worst_slack min $scene]
    if {$slack eq ""} {
      flow_fail "no hold path in scene $scene"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Slew and load limits, with the scan enable's tree held to them too, as at sign-off
proc limits_missed {} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  tee -quiet -variable limit_log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set_case_analysis 0 [get_ports $scan_enable_port]
  return [regexp -all {VIOLATED} $limit_log]
}

# Hold misses are mended by delay cells in front of the endpoint, one at a time, until the path
# meets hold at both fast scenes or takes the most cells that one endpoint may have.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cells_per_endpoint 6
# Sign-off's hold read 0.6 ps under the router's on release 1.0
set hold_margin 5.0
proc hold_endpoints {} {
  set endpoints {}
  foreach scene {fast shift_fast} {
    tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -slack_max $::hold_margin \
      -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+.*\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> pin slack] && $slack < $::hold_margin} {
        dict set endpoints $pin 1
      }
    }
  }
  return [dict keys $endpoints]
}

proc endpoint_hold {pin} {
  set worst 1e9
  foreach scene {fast shift_fast} {
    set slack [worst_slack min $scene -to [get_pins [escaped $pin]]]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc mend_hold {} {
  global hold_cell hold_cells_per_endpoint hold_margin block units
  set index 0
  foreach pin [hold_endpoints] {
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst [escaped $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      flow_fail "hold endpoint $pin is not in the layout"
    }
    lassign [inst_center $inst] x y
    for {set count 0} {[endpoint_hold $pin] < $hold_margin} {incr count} {
      if {$count == $hold_cells_per_endpoint} {
        flow_fail "hold at $pin is still missed after $count delay cells"
      }
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins [escaped $pin]] -location [list $x $y] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
    }
    puts "ECO: hold at $pin mended with $count delay cells, slack [endpoint_hold $pin] ps"
  }
}

# Repair rounds on the extracted layout: buffers on the new long scan links, and delay cells where
# hold keeps less than its margin. Each round places and routes its cells, and is judged again.
set eco_hold_cells {}
set hold_before ""
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/6_eco_routed.spef
  read_spef $build_dir/6_eco_routed.spef
  set hold [worst_hold]
  set limits [limits_missed]
  if {$hold_before eq ""} {
    set hold_before $hold
  }
  puts "ECO: round $round, worst hold $hold ps, $limits limit misses"
  if {$hold >= $hold_margin && $limits == 0} {
    break
  }
  if {$round == 3} {
    flow_fail "hold or limits still missed after two repair rounds"
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$limits > 0} {
    # Repairs buffer nets but leave every start cell as it is and where it is
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -slew_margin $eco_slew_margin -match_cell_footprint
    set_case_analysis 0 [get_ports $scan_enable_port]
    foreach inst $held {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
    }
  }
  if {$hold < $hold_margin} {
    mend_hold
  }
  set added {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {![regexp {^eco_} $name]} {
        $inst rename eco_repair_[llength $eco_hold_cells]
      }
      lappend eco_hold_cells $inst
      lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "ECO: round $round, [llength $added] repair cells inserted, $resized cells resized"
  clear_fillers $added
  place_new_cells $added
  set touched [route_touched_nets]
}
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement
check_supplies

# Database, netlist and parasitics
write_stage 6_final
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
set violations [detailed_route_num_drvs]
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final.$corner.spef
}
read_spef $build_dir/6_final.slow.spef

# Reports
tee -file $report_dir/6_final_area.rpt {report_design_area}
tee -file $report_dir/6_final_clock.rpt {report_clock_skew -setup}
tee -file $report_dir/6_final_clock.rpt -append {report_clock_skew -hold}
unset_case_analysis [get_ports $scan_enable_port]
tee -file $report_dir/6_final_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports $scan_enable_port]
set new_sta_cells [get_cells {eco_* u_cone.*_charged* u_cone.g_lane*charged* u_cone.tau_word?53?* u_cone.tau_word?54?* u_cone.tau_word?55?*}]
if {[llength $new_sta_cells] != [llength $created] + [llength $eco_hold_cells]} {
  flow_fail "[llength $new_sta_cells] new cells found for the reports, [llength $created] + [llength $eco_hold_cells] made"
}
set new_pins [get_pins -of_objects $new_sta_cells]
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -file $report_dir/6_final_timing.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1]
    tee -file $report_dir/6_eco_new_paths.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -through $new_pins -group_path_count 3 -format full_clock_expanded -digits 1]
  }
}
set summary [list "router violations $violations" "cells added [expr {[llength $created] + [llength $eco_hold_cells]}]" "repair cells [llength $eco_hold_cells]" "nets routed again $touched" "worst hold after the first route $hold_before ps"]
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    lappend summary [format "%-10s %-5s worst %8.1f ps  through the new cells %8.1f ps" $scene $check \
      [worst_slack $delay $scene] [worst_slack $delay $scene -through $new_pins]]
  }
}
set report [open $report_dir/6_final_summary.rpt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

# GDS and picture
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec -ignorestderr klayout -zz -r [file join [file dirname [info script]] gds_merge.py] \
  -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds -rd lyt=$layer_map \
  -rd lefs=[join $lefs] -rd cells=[join $cell_gds_files] -rd top=$design >@ stdout 2>@ stderr
exec -ignorestderr env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$platform_dir \
  IMAGE_DEF=$build_dir/6_final.def IMAGE_FILE=$build_dir/6_final.png \
  openroad -exit -no_splash [file join [file dirname [info script]] image.tcl] >@ stdout 2>@ stderr
