# Metal-only ECO: spare cells put to use by new connections on a routed database
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage [flow_env SPARE_ECO_START build/pftau_spares/6_final.odb]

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
set report_dir $build_dir/reports
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/6_*.rpt]
set block [ord::get_db_block]

# Base layers at the start: every cell with its master, place and orientation
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_cells [base_layers]
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# The change: one command a line
#   use SPARE                        a spare cell to take, which loses its dont_touch
#   net NAME                         a new net
#   connect CELL PIN NET             the pin leaves its net for NET
#   connect CELL PIN net_of CELL PIN the same, to the net that the second pin had at the start
set change_file [flow_env SPARE_ECO_CHANGES ""]
if {![file readable $change_file]} {
  flow_fail "change list '$change_file' is missing"
}
set handle [open $change_file]
set lines [split [read $handle] "\n"]
close $handle

# Pins name their nets as the start has them, before any change
set commands {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set where "$change_file:$line_number"
  if {[lindex $words 0] eq "connect" && [llength $words] == 6 && [lindex $words 3] eq "net_of"} {
    set inst [$block findInst [lindex $words 4]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $words 5]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow_fail "$where: no net on [lindex $words 4] pin [lindex $words 5]"
    }
    set words [list connect [lindex $words 1] [lindex $words 2] [[$iterm getNet] getName]]
  }
  lappend commands [list $where $words $line]
}

# A spare is free while its inputs rest on its cluster's ties and its output drives nothing. A
# flop counts as free on its data pin alone, since release 1.3 chains the spare flops, and a clock
# gate while its enable is on a tie-low.
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set master [[[lindex $drivers 0] getMaster] getName]
  return [expr {[string match TIE* $master] ? $master : ""}]
}
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}
proc spare_use {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set enable [$inst findITerm ENA]
    if {![string match TIELO* [tie_driver $enable]]} {
      return "its enable is on [net_name $enable]"
    }
    return ""
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    set data [$inst findITerm D]
    if {[tie_driver $data] eq ""} {
      return "its data pin is on [net_name $data]"
    }
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return "its output [[$iterm getMTerm] getName] drives [$net getName]"
      }
    } elseif {[tie_driver $iterm] eq ""} {
      return "its input [[$iterm getMTerm] getName] is on [net_name $iterm]"
    }
  }
  return ""
}

global_route -start_incremental
set used {}
foreach command $commands {
  lassign $command where words line
  switch -- [lindex $words 0] {
    use {
      set inst [$block findInst [lindex $words 1]]
      if {[llength $words] != 2 || $inst eq "NULL"} {
        flow_fail "$where: no cell [lindex $words 1]"
      }
      if {![string match ${spare_prefix}_* [$inst getName]] || [regexp {_tie(hi|lo)$} [$inst getName]]} {
        flow_fail "$where: [$inst getName] is not a spare cell"
      }
      if {[dict exists $used [$inst getName]]} {
        flow_fail "$where: [$inst getName] is used twice"
      }
      set in_use [spare_use $inst]
      if {$in_use ne ""} {
        flow_fail "$where: spare [$inst getName] is in use already: $in_use"
      }
      $inst setDoNotTouch 0
      dict set used [$inst getName] 1
    }
    net {
      if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
        flow_fail "$where: net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign [lrange $words 1 end] name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {[llength $words] != 4 || $inst eq "NULL" || $net eq "NULL"} {
        flow_fail "$where: cannot read '$line'"
      }
      if {[string match ${spare_prefix}_* $name] && ![dict exists $used $name]} {
        flow_fail "$where: spare $name is connected before it is taken by 'use'"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        flow_fail "$where: $name has no pin $pin"
      }

      # The ties' nets keep dont_touch for the spares left on them
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        set guarded [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $guarded
      }
      set guarded [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $guarded
    }
    default {
      flow_fail "$where: unknown command '[lindex $words 0]'"
    }
  }
}
if {[dict size $used] == 0} {
  flow_fail "$change_file takes no spare cell"
}
puts "Spare ECO: [dict size $used] spares taken: [join [dict keys $used] {, }]"

# Spare clock gates: a gate is closed while its enable's only driver is a tie-low
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc gate_closed {gate} {
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    return 0
  }
  set drivers [lmap iterm [$enable getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  return [expr {[llength $drivers] == 1 && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]}]
}
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
proc gated_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}
set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend spare_gates $inst
  }
}
set opened {}
foreach gate $spare_gates {
  if {[gate_closed $gate]} {
    continue
  }
  if {[dict exists $used [$gate getName]]} {
    lappend opened $gate
  } else {
    flow_fail "spare clock gate [$gate getName] is open without being taken"
  }
}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [clock_gate_of $inst]
  if {[llength $spare_gates] > 0 && $gate eq "NULL"} {
    flow_fail "spare flop $name is behind no spare clock gate"
  }
  if {$gate ne "NULL" && [gate_closed $gate]} {
    flow_fail "spare flop $name is taken behind [$gate getName], whose enable is still on a tie-low"
  }
}
if {[llength $opened] > 0} {
  puts "Spare ECO: spare clock gates opened: [join [lmap gate $opened {$gate getName}] {, }]"
}

# Base layers unchanged
proc check_base_layers {when} {
  global start_cells
  set now [base_layers]
  if {$now ne $start_cells} {
    dict for {name cell} $now {
      if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
        puts stderr "  $name: $cell, at the start [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : {absent}}]"
      }
    }
    flow_fail "the cells changed $when"
  }
}
check_base_layers "with the new connections"

# Only the nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
puts "Spare ECO: [llength $touched] nets routed again: [join [lsort $touched] {, }]"

# Each changed net has one driver and a load; a tie's net may be left without loads
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
      incr loads -1
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![regexp "^${spare_prefix}_c\[0-9\]+_r\[0-9\]+_(high|low)\$" $name])} {
    flow_fail "net $name has $drivers drivers and $loads loads after the change"
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter $route_end_iteration \
  -or_seed $route_seed -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
check_base_layers "in routing"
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

# Reports, with the paths through the spares taken
tee -file $report_dir/6_final_area.rpt {report_design_area}
unset_case_analysis [get_ports $scan_enable_port]
tee -file $report_dir/6_final_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports $scan_enable_port]
set used_logic [lmap name [dict keys $used] {
  expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name}
}]
set used_pins [get_pins -of_objects [get_cells $used_logic]]
proc worst_slack {delay scene args} {
  tee -quiet -variable text [list report_checks -path_delay $delay -scenes $scene -format end {*}$args]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    flow_fail "no $delay path in scene $scene $args"
  }
  return $worst
}
set summary [list "router violations $violations" "spares taken [dict size $used]" "nets routed again [llength $touched]"]
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -file $report_dir/6_final_timing.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1]
    tee -file $report_dir/6_eco_spare_paths.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -through $used_pins -format full_clock_expanded -digits 1]
  }
}
foreach scene {slow fast} {
  foreach delay {max min} {
    lappend summary [format "%-10s %-5s worst %8.1f ps  through the spares %8.1f ps" $scene \
      [dict get {max setup min hold} $delay] [worst_slack $delay $scene] [worst_slack $delay $scene -through $used_pins]]
  }
}
set report [open $report_dir/6_final_summary.rpt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

# A metal-only change cannot repair the timing that it spends
foreach scene {slow fast} {
  foreach delay {max min} {
    if {[worst_slack $delay $scene -through $used_pins] < 0} {
      flow_fail "the change misses [dict get {max setup min hold} $delay] in scene $scene through the spares"
    }
  }
}

# Behind an opened gate every flop must be clocked again, and a flop whose data pin left its tie
# must show setup at SS and hold at FF. An enable on a function net has its own gating check.
set gate_report [open $report_dir/6_eco_opened_gates.rpt w]
foreach gate $opened {
  set gate_name [$gate getName]
  set enable_driver [net_driver [[$gate findITerm ENA] getNet]]
  set enable_master [expr {$enable_driver eq "NULL" ? "none" : [[$enable_driver getMaster] getName]}]
  puts $gate_report "$gate_name enable driven by $enable_master"
  if {![string match TIEHI* $enable_master]} {
    foreach scene {slow fast} delay {max min} {
      set slack [worst_slack $delay $scene -to [get_pins $gate_name/ENA]]
      puts $gate_report [format "  %s/ENA %s %s %.1f ps" $gate_name $scene [dict get {max setup min hold} $delay] $slack]
      if {$slack < 0} {
        flow_fail "the enable of $gate_name misses [dict get {max setup min hold} $delay] in scene $scene"
      }
    }
  }
  foreach flop [gated_flops $gate] {
    set flop_name [$flop getName]
    set clocks [get_property [get_pins $flop_name/CLK] clocks]
    if {[llength $clocks] == 0} {
      flow_fail "the timer sees no clock at $flop_name behind the opened gate $gate_name"
    }
    set data [[$flop findITerm D] getNet]
    set data_driver [net_driver $data]
    if {$data_driver ne "NULL" && [string match TIE* [[$data_driver getMaster] getName]]} {
      puts $gate_report "  $flop_name clocked by [get_name $clocks], data pin on [$data getName]"
      continue
    }
    foreach scene {slow fast} delay {max min} {
      set slack [worst_slack $delay $scene -to [get_pins $flop_name/D]]
      puts $gate_report [format "  %s/D %s %s %.1f ps" $flop_name $scene [dict get {max setup min hold} $delay] $slack]
      tee -file $report_dir/6_eco_opened_gates_paths.rpt -append [list report_checks -path_delay $delay -scenes $scene \
        -to [get_pins $flop_name/D] -format full_clock_expanded -digits 1]
      if {$slack < 0} {
        flow_fail "$flop_name behind $gate_name misses [dict get {max setup min hold} $delay] in scene $scene"
      }
    }
  }
}
close $gate_report
if {[llength $opened] > 0} {
  puts [exec cat $report_dir/6_eco_opened_gates.rpt]
}

# GDS and picture
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec -ignorestderr klayout -zz -r [file join [file dirname [info script]] gds_merge.py] \
  -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds -rd lyt=$layer_map \
  -rd lefs=[join $lefs] -rd cells=[join $cell_gds_files] -rd top=$design >@ stdout 2>@ stderr
exec -ignorestderr env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$platform_dir \
  IMAGE_DEF=$build_dir/6_final.def IMAGE_FILE=$build_dir/6_final.png \
  openroad -exit -no_splash [file join [file dirname [info script]] image.tcl] >@ stdout 2>@ stderr
