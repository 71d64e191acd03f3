# Scan chains stitched by location after the first global placement

set stitch_block [ord::get_db_block]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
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

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# First stage of a synchronizer: its D comes, through buffers and inverters only,
# from an asynchronous input or from a flop of the other clock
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
    set inputs [single_input $source]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Flops by clock domain
set domains {}
set sync_first {}
foreach inst [$stitch_block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni $clock_ports} {
    flow_fail "scan flop [$inst getName] is clocked from '$domain', not from a clock port"
  }
  dict lappend domains $domain $inst
  if {[is_sync_first_stage $inst $domain]} {
    dict set sync_first [$inst getName] 1
  }
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
puts "Scan: $total flops, [dict size $sync_first] synchronizer first stages"

# Chains per domain in proportion to its flops, at least one each
set chains_of {}
set left $scan_chains
set domain_list [lsort -command {apply {{a b} {
  upvar 1 domains domains
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]]
foreach domain $domain_list {
  set count [llength [dict get $domains $domain]]
  if {$domain eq [lindex $domain_list end]} {
    set chains $left
  } else {
    set chains [expr {max(1, round(double($scan_chains) * $count / $total))}]
  }
  dict set chains_of $domain $chains
  incr left -$chains
}
if {$left != 0 || [dict size $chains_of] > $scan_chains} {
  flow_fail "cannot share $scan_chains chains among the clock domains"
}

# Order each domain in a snake over vertical bands, then cut it into equal chains
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake_order {flops bands} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {double([$die dx]) / $bands}]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {min($bands - 1, int(($x - [$die xMin]) / $width))}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

set chain_lists {}
foreach domain $domain_list {
  set chains [dict get $chains_of $domain]
  set ordered [snake_order [dict get $domains $domain] [expr {2 * $chains}]]
  set count [llength $ordered]
  set start 0
  for {set index 0} {$index < $chains} {incr index} {
    set length [expr {$count / $chains + ($index < $count % $chains ? 1 : 0)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set swap $last} {$swap >= 0 && [dict exists $sync_first [[lindex $chain $swap] getName]]} {incr swap -1} {}
    if {$swap < 0} {
      flow_fail "chain $index of $domain holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set tail [lindex $chain $swap]
      set chain [lreplace $chain $swap $swap]
      lappend chain $tail
    }
    lappend chain_lists [list $domain $chain]
  }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
if {$buffer_master eq "NULL"} {
  flow_fail "scan output buffer $scan_out_buffer is not in the libraries"
}
set tied_nets {}
set index 0
foreach entry $chain_lists {
  lassign $entry domain chain
  set in_term [$stitch_block findBTerm [format $scan_in_pattern $index]]
  set out_term [$stitch_block findBTerm [format $scan_out_pattern $index]]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    flow_fail "scan ports of chain $index are missing"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $stitch_block [format $scan_in_pattern $index]]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $stitch_block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out was tied low in the RTL, often several ports on one net, so each port gets a net of its own
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    lappend tied_nets $old_net
  }
  set out_net [odb::dbNet_create $stitch_block "scan_out_$index"]
  $out_term connect $out_net
  set buffer [odb::dbInst_create $stitch_block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Scan: chain %2d %-8s %5d flops" $index $domain [llength $chain]]
  incr index
}

# Tie cells left without a load
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}
