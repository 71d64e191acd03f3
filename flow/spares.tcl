# Spare clusters: placed on a grid, tied off, and their flops linked into the scan chains

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "spare cell $name is not in the libraries"
  }
  return $master
}

# Cells of one cluster, in the order they are laid along its rows
set spare_cells {}
foreach {role master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list ${role}_$index [spare_master $master]]
  }
}
set spare_cells [concat [list [list tiehi [spare_master $spare_tie_high]] [list tielo [spare_master $spare_tie_low]]] $spare_cells]

# Cells go along the first row up to half the cluster's width, then along the next
set spare_width 0
foreach cell $spare_cells {
  incr spare_width [[lindex $cell 1] getWidth]
}
set spare_layout {}
set line 0
set offset 0
set spare_row_width 0
foreach cell $spare_cells {
  lappend spare_layout [list {*}$cell $line $offset]
  incr offset [[lindex $cell 1] getWidth]
  set spare_row_width [expr {max($spare_row_width, $offset)}]
  if {$line + 1 < $spare_cluster_rows && $offset * $spare_cluster_rows >= $spare_width} {
    incr line
    set offset 0
  }
}

# Keep-out boxes: fixed cells, macros with their halos, and the blockages of the pin strips
set spare_keepout {}
set margin [expr {round($spare_keepout_margin * $spare_dbu)}]
set halo [expr {round($macro_halo * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {![$inst isFixed] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo + $margin : 0}]
  lappend spare_keepout [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_free {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# Rows by their lower edge
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] $row
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]

proc spare_row_at {y x1 x2} {
  global spare_rows
  if {![dict exists $spare_rows $y]} {
    return NULL
  }
  foreach row [dict get $spare_rows $y] {
    set box [$row getBBox]
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# The first free place for a cluster, searched outward from its grid point in rows and sites
proc spare_site {cx cy} {
  global spare_row_ys spare_cluster_rows spare_row_width spare_keepout spare_search_radius spare_dbu
  set radius [expr {round($spare_search_radius * $spare_dbu)}]
  set near {}
  foreach box $spare_keepout {
    lassign $box x1 y1 x2 y2
    if {$x2 > $cx - $radius - $spare_row_width && $x1 < $cx + $radius + $spare_row_width &&
        $y2 > $cy - $radius - 1000 && $y1 < $cy + $radius + 1000} {
      lappend near $box
    }
  }
  set candidates {}
  for {set index 0} {$index + $spare_cluster_rows <= [llength $spare_row_ys]} {incr index} {
    set y [lindex $spare_row_ys $index]
    set top [lindex $spare_row_ys [expr {$index + $spare_cluster_rows - 1}]]
    set dy [expr {abs(($y + $top) / 2 - $cy)}]
    if {$dy <= $radius} {
      lappend candidates [list $dy $index]
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy index
    if {[llength $best] > 0 && $dy >= [lindex $best 0]} {
      break
    }
    set rows [lrange $spare_row_ys $index [expr {$index + $spare_cluster_rows - 1}]]
    set reference [lindex [dict get $::spare_rows [lindex $rows 0]] 0]
    set site [[$reference getSite] getWidth]
    set origin [[$reference getBBox] xMin]
    set start [expr {$origin + round(double($cx - $spare_row_width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $radius - $dy} {incr step} {
      if {[llength $best] > 0 && $dy + $step * $site >= [lindex $best 0]} {
        break
      }
      foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        set x2 [expr {$x + $spare_row_width}]
        set fits 1
        foreach y $rows {
          set row [spare_row_at $y $x $x2]
          if {$row eq "NULL"} {
            set fits 0
            break
          }
          set height [[$row getSite] getHeight]
          if {![spare_free $x $y $x2 [expr {$y + $height}] $near]} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set best [list [expr {$dy + $step * $site}] $x $rows]
          break
        }
      }
    }
  }
  if {[llength $best] == 0} {
    flow_fail [format "no free place for a spare cluster within %.1f um of (%.2f, %.2f)" \
      $spare_search_radius [expr {double($cx) / $spare_dbu}] [expr {double($cy) / $spare_dbu}]]
  }
  return [lrange $best 1 2]
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    flow_fail "net $name exists already"
  }
  return $net
}

# Clusters
set core [$spare_block getCoreArea]
lassign $spare_grid columns rows
set clock_net [[$spare_block findBTerm [lindex $clock_ports 0]] getNet]
set spare_flops {}
set spare_count 0
set spare_gated [expr {[info exists spare_clock_gate] && $spare_clock_gate ne ""}]
set spare_column_flops {}
set spare_gate_sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set cx [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set cy [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    lassign [spare_site $cx $cy] x ys
    set cluster [format "%s_c%02d_r%d" $spare_prefix $column $row]
    if {$spare_gated && $row == $spare_gate_row} {
      dict set spare_gate_sites $column [list [expr {$x + $spare_row_width / 2}] [lindex $ys 0] ${cluster}_low]
    }
    set high [spare_net ${cluster}_high]
    set low [spare_net ${cluster}_low]
    foreach cell $spare_layout {
      lassign $cell role master line offset
      set y [lindex $ys $line]
      set inst [odb::dbInst_create $spare_block $master ${cluster}_$role]
      if {$inst eq "NULL"} {
        flow_fail "spare ${cluster}_$role exists already"
      }
      $inst setOrient [[spare_row_at $y $x [expr {$x + $spare_row_width}]] getOrient]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend spare_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr spare_count

      # NAND2 inputs tie high and all others low; the flop joins the clock, scan enable and a chain
      switch -- $role {
        tiehi {
          [$inst findITerm H] connect $high
        }
        tielo {
          [$inst findITerm L] connect $low
        }
        default {
          if {[string match dff* $role]} {
            [$inst findITerm D] connect $low
            if {$spare_gated} {
              [$inst findITerm SI] connect $low
              [$inst findITerm SE] connect $low
              dict lappend spare_column_flops $column $inst
            } else {
              [$inst findITerm CLK] connect $clock_net
            }
            lappend spare_flops $inst
          } else {
            set tie [expr {[string match nand2* $role] ? $high : $low}]
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tie
              }
            }
          }
        }
      }
      if {![string match dff* $role]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [list $high $low] {
      $net setDoNotTouch 1
    }
  }
}
puts "Spares: $spare_count cells in [expr {$columns * $rows}] clusters, [llength $spare_flops] flops"

# Spare clock gates
# One gate a column, beside the column's middle cluster, clocks that column's spare flops. Its
# enable sits on that cluster's tie-low, so it is closed in functional mode and opens in shift.
# The gates get no dont_touch, since the tree builder must see them.
if {$spare_gated} {
  set gate_master [spare_master $spare_clock_gate]
  set scan_enable_net [[$spare_block findBTerm $scan_enable_port] getNet]
  set saved [list $spare_row_width $spare_cluster_rows]
  set spare_row_width [$gate_master getWidth]
  set spare_cluster_rows 1
  dict for {column site} $spare_gate_sites {
    lassign $site gx gy low_name
    lassign [spare_site $gx $gy] x ys
    set name [format "%s_c%02d_cg" $spare_prefix $column]
    set gate [odb::dbInst_create $spare_block $gate_master $name]
    if {$gate eq "NULL"} {
      flow_fail "spare clock gate $name exists already"
    }
    set y [lindex $ys 0]
    $gate setOrient [[spare_row_at $y $x [expr {$x + $spare_row_width}]] getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set box [$gate getBBox]
    lappend spare_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr spare_count

    set gated [spare_net [format "%s_c%02d_gclk" $spare_prefix $column]]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    set low [$spare_block findNet $low_name]
    $low setDoNotTouch 0
    [$gate findITerm ENA] connect $low
    $low setDoNotTouch 1
    [$gate findITerm SE] connect $scan_enable_net
    [$gate findITerm GCLK] connect $gated
    foreach flop [dict get $spare_column_flops $column] {
      [$flop findITerm CLK] connect $gated
    }
    puts [format "Spares: gate %s at (%.2f, %.2f) clocks %d flops, enable on %s" $name \
      [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] \
      [llength [dict get $spare_column_flops $column]] $low_name]
  }
  lassign $saved spare_row_width spare_cluster_rows
}

# Scan chains
# The spare flops join the tails of the core clock's chains, between the last flop and the scan
# output's buffer, so that no flop of the function changes its scan input. A chain is traced from
# its scan input through buffers and inverters to each SI and, at its end, to the scan output.
proc spare_chain_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list OUT NULL]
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
      lappend found [list $inst $iterm]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
      foreach item [spare_chain_next [[$inst findITerm Y] getNet]] {
        lassign $item next entry
        lappend found [list $next [expr {$next eq "OUT" && $entry eq "NULL" ? $iterm : $entry}]]
      }
    }
  }
  return $found
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Spare flops behind closed gates stay off the chains
if {!$spare_gated} {
  # Tail of each chain of the core clock: its last flop, and the pin that takes the scan output
  set tails {}
  set chain_lengths {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$spare_block findBTerm [format $scan_in_pattern $index]] getNet]
    set flops {}
    while 1 {
      set next [spare_chain_next $net]
      if {[llength $next] != 1} {
        flow_fail "scan chain $index has [llength $next] links after [llength $flops] flops"
      }
      lassign [lindex $next 0] inst entry
      if {$inst eq "OUT"} {
        break
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$entry eq "NULL"} {
      flow_fail "scan chain $index ends on its port without a buffer"
    }
    if {[spare_clock_port [lindex $flops 0]] eq [lindex $clock_ports 0]} {
      dict set tails $index [list [lindex $flops end] $entry]
      dict set chain_lengths $index [llength $flops]
    }
  }

  # Each core chain takes as many spares as it lacks to stay within one flop of the others
  set total [llength $spare_flops]
  dict for {index length} $chain_lengths {
    incr total $length
  }
  set chain_count [dict size $chain_lengths]
  set base [expr {$total / $chain_count}]
  set longer [expr {$total % $chain_count}]
  set room {}
  foreach index [lsort -integer -decreasing [dict keys $chain_lengths]] {
    set target [expr {$base + ($longer > 0 ? 1 : 0)}]
    if {$longer > 0} {
      incr longer -1
    }
    set need [expr {$target - [dict get $chain_lengths $index]}]
    if {$need < 0} {
      flow_fail "scan chain $index is longer than the balanced length $target"
    }
    dict set room $index $need
  }

  # The chains grow together: each step takes the spare nearest to any tail with room
  set left $spare_flops
  set ends {}
  set added {}
  dict for {index tail} $tails {
    dict set ends $index [spare_center [lindex $tail 0]]
    dict set added $index {}
  }
  set scan_wire 0
  while {[llength $left] > 0} {
    set best {}
    dict for {index end} $ends {
      if {[dict get $room $index] == 0} {
        continue
      }
      lassign $end ex ey
      foreach spare $left {
        lassign [spare_center $spare] sx sy
        set distance [expr {abs($sx - $ex) + abs($sy - $ey)}]
        if {[llength $best] == 0 || $distance < [lindex $best 0]} {
          set best [list $distance $index $spare]
        }
      }
    }
    if {[llength $best] == 0} {
      flow_fail "[llength $left] spare flops found no chain with room"
    }
    lassign $best distance index spare
    dict lappend added $index $spare
    dict incr room $index -1
    dict set ends $index [spare_center $spare]
    set left [lsearch -all -inline -not -exact $left $spare]
    incr scan_wire $distance
  }

  # Rewire: the net into the scan output's buffer goes to the first spare's SI, each spare's QN to
  # the next, and the last QN to the buffer, which follows the chain to its new tail
  dict for {index spares} $added {
    lassign [dict get $tails $index] last entry
    set scan_enable [[$last findITerm SE] getNet]
    set previous [$entry getNet]
    foreach spare $spares {
      [$spare findITerm SI] connect $previous
      [$spare findITerm SE] connect $scan_enable
      set previous [spare_net [$spare getName]_scan]
      [$spare findITerm QN] connect $previous
    }
    $entry disconnect
    $entry connect $previous

    # The scan output's buffer moves beside the last spare, so the chain does not run back to its
    # old tail; the legalizer finds it a site
    set buffer [$entry getInst]
    set last_spare [lindex $spares end]
    if {[llength $spares] > 0 && [$buffer getPlacementStatus] eq "PLACED"} {
      lassign [[$last_spare getBBox] xMin] bx
      $buffer setLocation $bx [[$last_spare getBBox] yMin]
    }
    lassign [spare_center $last_spare] sx sy
    lassign [spare_center $buffer] bx by
    incr scan_wire [expr {abs($sx - $bx) + abs($sy - $by)}]
    puts [format "Spares: chain %2d %4d flops + %d spares" $index [dict get $chain_lengths $index] [llength $spares]]
  }
  puts [format "Spares: %.1f um of scan links through the spares, by distance between centres" [expr {double($scan_wire) / $spare_dbu}]]
}
