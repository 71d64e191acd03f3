# Holds the placed layout and the layout settings to the floorplan and scan targets
#
# Run by make checks in the router's Tcl shell, which takes OpenROAD's commands.
# Reads BUILD_DIR/2_floorplan.def and BUILD_DIR/3_place.def (or FLOORPLAN_DEF and PLACED_DEF),
# flow/settings.tcl and the platform's LEFs. FLOORPLAN_CHECK_SELFTEST=1 moves trk_data[0] to the
# north edge before checking and passes only if the check then fails on it.

set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc note {message} {
  puts "floorplan_check: $message"
}

proc abort {message} {
  puts stderr "floorplan_check: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set repo [file dirname [file dirname [file normalize [info script]]]]
set build_dir [env_or BUILD_DIR [file join $repo build pftau]]
set floorplan_def [env_or FLOORPLAN_DEF [file join $build_dir 2_floorplan.def]]
set placed_def [env_or PLACED_DEF [file join $build_dir 3_place.def]]
set settings [file join $repo flow settings.tcl]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  abort "neither PLATFORM_DIR nor FLOW_HOME is set"
}
foreach file [list $floorplan_def $placed_def $settings] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}
if {[catch {source $settings} message]} {
  abort "cannot read the settings: $message"
}
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/$macro_master.lef
foreach lef $lefs {
  if {![file readable $lef] || [catch {read_lef $lef} message]} {
    abort "cannot read $lef"
  }
}
if {[catch {read_def $placed_def} message]} {
  abort "cannot read $placed_def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "$placed_def holds no design"
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Boxes overlap with an area, touching edges apart
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

if {[env_or FLOORPLAN_CHECK_SELFTEST 0]} {
  set moved [$block findBTerm {trk_data[0]}]
  if {$moved eq "NULL"} {
    abort "self-test: no port trk_data\[0\]"
  }
  set pin_box [lindex [[lindex [$moved getBPins] 0] getBoxes] 0]
  set shift [expr {[[$block getDieArea] yMax] - [$pin_box yMax]}]
  set bpin [lindex [$moved getBPins] 0]
  set layer [$pin_box getTechLayer]
  lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x1 y1 x2 y2
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $moved]
  odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
  $bpin setPlacementStatus PLACED
  note "self-test: trk_data\[0\] moved to the north edge"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
note [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $die_aspect) > 0.02 * $die_aspect} {
  fail [format "die aspect %.3f, not %.1f with the long side south" $aspect $die_aspect]
}

# Utilization at the floorplan: the floorplan DEF's cells and macros over the core, taps apart
set cell_area 0.0
set tap_area 0.0
set in_components 0
if {[catch {open $floorplan_def} channel]} {
  abort "cannot read $floorplan_def"
}
set floorplan_die {}
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x1 y1 x2 y2]} {
    set floorplan_die [list $x1 $y1 $x2 $y2]
  }
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $channel
      abort "$floorplan_def uses $master_name, which no LEF defines"
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $channel
if {$cell_area == 0.0} {
  abort "$floorplan_def lists no components"
}
if {$floorplan_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "the placed die differs from the floorplan's"
}
set utilization [expr {$cell_area / $core_area}]
note [format "utilization at the floorplan %.1f%% (%.1f%% with taps), target %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * ($cell_area + $tap_area) / $core_area}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > 0.015} {
  fail [format "utilization %.1f%% is not near %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  fail "[llength $macros] $macro_master macros, not 5"
}
set tolerance [expr {round(0.01 * $dbu)}]
# Macros sit on the M4 track grid in y, so a macro against the south or north edge counts as
# flush within one track pitch
set track_tolerance [expr {round(0.048 * $dbu)}]
set edge_gap [expr {round($macro_edge_gap * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  note [format "macro %s at (%.3f, %.3f) %s" $name [um [$box xMin]] [um [$box yMin]] $orient]
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, its pin edge must stay vertical (R0 or MY)"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  foreach {side distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    set flush [expr {$side in {south north} ? $track_tolerance : $tolerance}]
    if {$distance < -$tolerance} {
      fail "macro $name leaves the core on the $side"
    } elseif {$distance > $flush && $distance < $edge_gap} {
      fail [format "macro %s is %.2f um from the %s core edge: flush or at least %.0f um" $name [um $distance] $side $macro_edge_gap]
    }
  }
  set pins_east [expr {$orient eq "MY"}]
  if {[string match *u_trk_buf* $name] || [string match *u_clu_buf* $name]} {
    if {abs([$box xMin] - [$core xMin]) > $tolerance || !$pins_east} {
      fail "input buffer $name must stand flush west with its pins east (MY)"
    }
  }
  if {[string match *u_tau_out* $name]} {
    if {abs([$core xMax] - [$box xMax]) > $tolerance || $pins_east} {
      fail "tau buffer $name must stand flush east with its pins west (R0)"
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_list [$other getBBox]] [box_list $box]]} {
      fail "macros $name and [$other getName] overlap"
    }
  }

  # Keep-out: no row and no cell inside the halo
  set halo [expr {round($macro_halo * $dbu) - $tolerance}]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keepout]} {
      fail "row [$row getName] enters the $macro_halo um keep-out of $name"
      break
    }
  }
}
set cand_x {}
foreach inst $macros {
  if {[string match *u_cand* [$inst getName]]} {
    lappend cand_x [[$inst getBBox] xMin]
  }
}
if {[llength $cand_x] != 2 || [lindex $cand_x 0] != [lindex $cand_x 1]} {
  fail "the candidate pair does not share one column"
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    if {![$master isBlock]} {
      incr unplaced
    }
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x1 y1 x2 y2
    set halo [expr {round($macro_halo * $dbu) - $tolerance}]
    if {[overlaps $box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}

# Pins
proc pin_center {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

proc pin_side {y} {
  set die [[ord::get_db_block] getDieArea]
  if {$y <= [$die yMin] + [expr {round(0.5 * $::dbu)}]} {
    return south
  }
  if {$y >= [$die yMax] - [expr {round(0.5 * $::dbu)}]} {
    return north
  }
  return other
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $signal_top_layer]
if {$signal_top_layer ne "M7" || [lsearch $layer_order $signal_bottom_layer] < 0} {
  fail "signal layers $signal_bottom_layer-$signal_top_layer, not within M1-M7"
}
if {$clock_bottom_layer ni $layer_order || [lsearch $layer_order $clock_bottom_layer] > $top_index} {
  fail "clock layers $clock_bottom_layer-$signal_top_layer, not within M1-M7"
}
if {[lsort $power_layers] ne {M8 M9} || $pin_top_supply_layer ne "M9"} {
  fail "power-only layers are $power_layers with supply pins on $pin_top_supply_layer, not M8/M9 and M9"
}

set scale [expr {$die_width / $pin_scale_width}]
set slack_um 1.0
set group_spans {}
foreach {group span} $south_groups {
  lassign $span from to
  set from [expr {($from * $scale - $slack_um) * $dbu}]
  set to [expr {($to * $scale + $slack_um) * $dbu}]
  set xs {}
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${group}_* $name]} {
      continue
    }
    lassign [pin_center $bterm] x y layer
    if {$x eq ""} {
      fail "port $name has no pin"
      continue
    }
    if {[pin_side $y] ne "south"} {
      fail "port $name is not on the south edge"
    }
    if {$x < $from || $x > $to} {
      fail [format "port %s at x %.2f um is outside the %s span" $name [um $x] $group]
    }
    if {[lsearch $layer_order $layer] > $top_index} {
      fail "port $name is on $layer, above $signal_top_layer"
    }
    lappend xs $x
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend bits [list $bit $x $name]
    }
  }
  if {[llength $xs] == 0} {
    fail "no ports for the $group group"
    continue
  }
  set previous -1
  foreach bit [lsort -integer -index 0 $bits] {
    if {[lindex $bit 1] <= $previous} {
      fail "port [lindex $bit 2] breaks the LSB-first order from the west"
    }
    set previous [lindex $bit 1]
  }
  lappend group_spans $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
foreach {first first_min first_max} $group_spans {
  foreach {second second_min second_max} $group_spans {
    if {[lsearch $group_spans $first] < [lsearch $group_spans $second] && $first_max >= $second_min} {
      fail "south groups $first and $second are out of order"
    }
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(trk|clu|tau)_} $name]} {
    continue
  }
  lassign [pin_center $bterm] x y layer
  if {$x eq ""} {
    fail "port $name has no pin"
    continue
  }
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    if {$layer ne $pin_top_supply_layer} {
      fail "supply port $name is on $layer, not $pin_top_supply_layer"
    }
    continue
  }
  if {[pin_side $y] ne "north"} {
    fail "port $name is not on the north edge"
  }
  if {[lsearch $layer_order $layer] > $top_index} {
    fail "port $name is on $layer, above $signal_top_layer"
  }
  if {$name in $north_clock_pins} {
    if {abs($x - $middle) > 0.1 * [$die dx]} {
      fail "port $name is not at the centre of the north edge"
    }
  } elseif {[string match cfg_* $name]} {
    if {$x >= $middle} {
      fail "port $name is not in the west half"
    }
  } elseif {[string match scan_* $name]} {
    if {$x <= $middle} {
      fail "port $name is not in the east half"
    }
  } else {
    fail "port $name belongs to no pin group"
  }
}
foreach layer $power_layers {
  foreach swire_net [$block getNets] {
    if {[$swire_net isSpecial] || [$swire_net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$swire_net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] eq $layer} {
          fail "signal net [$swire_net getName] is routed on $layer"
          break
        }
      }
    }
  }
}

# Scan chains
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [inputs_of $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc is_sync_first_stage {inst domain} {
  global asynchronous_inputs
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_inputs} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
    }
    set inputs [inputs_of $source]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Next scan flop on a net, through buffers and inverters that repair put on the chain
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    fail "flop [$inst getName] ($master_name) is not a scan flop"
  }
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set visited {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_term [$block findBTerm [format $scan_in_pattern $index]]
  set out_term [$block findBTerm [format $scan_out_pattern $index]]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "chain $index has no scan ports"
    continue
  }
  set net [$in_term getNet]
  set chain {}
  set domains {}
  while {1} {
    set next [next_in_chain $net]
    if {$next eq "NULL" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] $index
    lappend chain $next
    dict set domains [clock_root [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set reaches_out 0
  set out_net [$out_term getNet]
  for {set depth 0} {$depth < 8 && $out_net ne "NULL"} {incr depth} {
    if {$out_net eq $net} {
      set reaches_out 1
      break
    }
    set driver [driver_of $out_net]
    if {$driver eq "NULL" || [llength [inputs_of [$driver getInst]]] != 1} {
      break
    }
    set out_net [[lindex [inputs_of [$driver getInst]] 0] getNet]
  }
  if {[llength $chain] == 0} {
    fail "chain $index holds no flop"
    continue
  }
  if {!$reaches_out} {
    fail "chain $index does not end on [format $scan_out_pattern $index]"
  }
  if {[dict size $domains] != 1} {
    fail "chain $index mixes clocks [dict keys $domains]"
  }
  set domain [lindex [dict keys $domains] 0]
  if {[is_sync_first_stage [lindex $chain end] $domain]} {
    fail "chain $index ends on the synchronizer first stage [[lindex $chain end] getName]"
  }
  dict lappend lengths $domain [llength $chain]
}
if {[dict size $visited] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are on no chain"
}
set longest 0
dict for {domain counts} $lengths {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set longest [expr {max($longest, $high)}]
  note "scan: [llength $counts] chains on $domain, $low to $high flops"
  if {$high - $low > 1} {
    fail "chains on $domain are unbalanced ($low to $high flops)"
  }
}
if {$scan_flops > 0 && $longest > 1.1 * $scan_flops / $scan_chains + 1} {
  fail [format "longest chain of %d flops exceeds %.0f, 1.1 times an even share" $longest [expr {1.1 * $scan_flops / $scan_chains + 1}]]
}

# Verdict
set selftest [env_or FLOORPLAN_CHECK_SELFTEST 0]
foreach message $failures {
  puts stderr "floorplan_check: FAIL: $message"
}
if {$selftest} {
  if {[lsearch -glob $failures {*trk_data\[0\]*}] >= 0} {
    note "self-test PASS: the moved pin was caught"
    exit 0
  }
  puts stderr "floorplan_check: self-test FAIL: the moved pin was not caught"
  exit 1
}
if {[llength $failures] > 0} {
  puts stderr "floorplan_check: FAIL: [llength $failures] violations"
  exit 1
}
note "PASS"
exit 0
