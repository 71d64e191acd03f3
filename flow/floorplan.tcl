# Floorplan: outline, macros, pins, taps, power grid and scan flops
source [file join [file dirname [info script]] setup.tcl]

if {![file readable $netlist]} {
  flow_fail "netlist $netlist is missing"
}
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# Area with scan flops and macros
set swap_area {}
foreach {flop scan} $scan_swap {
  set master [$db findMaster ${scan}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    flow_fail "scan twin $scan is not in the libraries"
  }
  dict set swap_area $flop [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  regexp {^(DFFHQNx[0-9]+)_} [$master getName] -> flop
  if {[info exists flop] && [dict exists $swap_area $flop]} {
    set area [dict get $swap_area $flop]
  }
  unset -nocomplain flop
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 5} {
  flow_fail "expected five $macro_master macros, found [llength $macros]"
}

# Outline: core for the target utilization, die twice as wide as high
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {-2.0 * $core_margin * 3.0}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
set core_height [snap [expr {$die_height - 2.0 * $core_margin}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
# Once the RTL is frozen the outline is too, and the netlist's share of it is only reported
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts [format "Floorplan: cells %.1f um2 with scan, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set macro_master_obj [$db findMaster $macro_master]
set macro_width [um [$macro_master_obj getWidth]]
set macro_height [um [$macro_master_obj getHeight]]

proc macro_named {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  flow_fail "no macro matches $pattern"
}

# The link array takes the west half, so the candidate pair stands at the middle with its pins to the cone lanes
set pair_x [snap [expr {$core_lx + 0.5 * $core_width}] $site_width]

# Input buffers flush west with pins east, the tau FIFO flush east with pins west
# Each column of two is flush with the south and north edges, as the core is too short to keep 14 um on both sides
# Pins on the M4 track grid (offset 0.012, pitch 0.048)
proc track_up {y} { expr {0.012 + ceil(($y - 0.012) / 0.048 - 1e-9) * 0.048 - 0.012} }
proc track_down {y} { expr {0.012 + floor(($y - 0.012) / 0.048 + 1e-9) * 0.048 - 0.012} }
set core_ly [track_up $core_ly]
set placements [list \
  [macro_named *u_trk_buf*] [list $core_lx $core_ly] MY \
  [macro_named *u_clu_buf*] [list $core_lx [track_down [expr {$core_uy - $macro_height}]]] MY \
  [macro_named *u_cand*u_ram1*] [list $pair_x $core_ly] MY \
  [macro_named *u_cand*u_ram0*] [list $pair_x [track_down [expr {$core_uy - $macro_height}]]] MY \
  [macro_named *u_tau_out*] [list [expr {$core_ux - $macro_width}] $core_ly] R0]
foreach {name location orientation} $placements {
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %s at (%.3f, %.3f) %s" $name [um [$box xMin]] [um [$box yMin]] $orientation]
}

# Hold buffer room along each pin edge
foreach inst $macros {
  set box [$inst getBBox]
  # A soft strip past the halo and the end caps: placement leaves it empty, later repair may fill it
  set near [expr {round(($macro_halo + 1.0) * $dbu)}]
  set far [expr {round(($macro_halo + 1.0 + $pin_edge_strip) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $near}]
    set x2 [expr {[$box xMax] + $far}]
  } else {
    set x1 [expr {[$box xMin] - $far}]
    set x2 [expr {[$box xMin] - $near}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Pins
proc pin_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Bus bits LSB first, then the single-bit ports of the interface
proc ordered_pins {prefix} {
  set bits {}
  set singles {}
  foreach name [pin_names ${prefix}*] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      lappend bits [list $bus $index $name]
    } else {
      lappend singles $name
    }
  }
  set ordered {}
  foreach bit [lsort -index 0 [lsort -index 1 -integer $bits]] {
    lappend ordered [lindex $bit 2]
  }
  return [concat $ordered [lsort $singles]]
}

proc spread_pins {names side x_from x_to} {
  global pin_layer_vertical die_width die_height
  set count [llength $names]
  if {$count == 0} {
    flow_fail "no pins for the $side edge between $x_from and $x_to um"
  }
  set step [expr {($x_to - $x_from) / $count}]
  set y [expr {$side eq "south" ? 0.0 : $die_height}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set scale [expr {$die_width / $pin_scale_width}]
foreach {group span} $south_groups {
  spread_pins [ordered_pins ${group}_] south [expr {[lindex $span 0] * $scale}] [expr {[lindex $span 1] * $scale}]
}
set cfg_pins [lsearch -all -inline -not -regexp [ordered_pins cfg_] {^cfg_(clk|rst_n)$}]
set north_pins [dict create cfg [concat $cfg_pins [list cfg_clk]] clock $north_clock_pins scan [ordered_pins scan_]]
foreach {group span} $north_groups {
  spread_pins [dict get $north_pins $group] north [expr {[lindex $span 0] * $die_width}] [expr {[lindex $span 1] * $die_width}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow_fail "port [$bterm getName] has no place on the edges"
  }
}

# Taps and row cuts around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops, swapped before the constraints are read, whose exceptions name the flops
source [file join [file dirname [info script]] scan_swap.tcl]
read_flow_sdc
set_flow_rc

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
check_supplies
check_flow_constraints {-no_clock -multiple_clock -loops -generated_clocks}

write_stage 2_floorplan
