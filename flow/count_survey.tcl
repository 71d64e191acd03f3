# Survey for release 1.5's change list: the registers of the charged tag and the distance-stage pT
# in release 1.4's routed database, what drives and loads them, their slack, and the spare
# clusters by distance from them
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage [flow_env SURVEY_DATABASE $build_dir/6_final.odb]
set_propagated_clock [all_clocks]
read_spef -corner slow [flow_env SURVEY_SLOW_SPEF $build_dir/6_final.slow.spef]
read_spef -corner fast [flow_env SURVEY_FAST_SPEF $build_dir/6_final.fast.spef]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_slack {pin corner} {
  set slacks [list [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
  return [format "setup %.1f ps, hold %.1f ps" {*}$slacks]
}

# The tag and pT registers, with every copy whose name holds theirs
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cone\.(add_charged|distance_charged|distance_pt\\?\[[0-9]+\\?\])} [$inst getName]]} {
    lappend registers $inst
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set name [$inst getName]
  lassign [center $inst] x y
  set data [[$inst findITerm D] getNet]
  set driver [driver_of $data]
  set output [$inst findITerm QN]
  set out_net [$output getNet]
  set loads [expr {$out_net eq "NULL" ? 0 : [llength [$out_net getITerms]] - 1}]
  set load_names [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] :
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  puts [format "survey: register %-36s %-20s at (%s, %s) D on %s from %s (%s); QN on %s, %d loads: %s" $name \
    [[$inst getMaster] getName] [um $x] [um $y] [$data getName] \
    [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}] \
    [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}] \
    [$out_net getName] $loads [join $load_names {, }]]
  puts "survey:   $name/D [pin_slack $name/D slow]"
}

# Each pT bit in both polarities: the flop's QN, and the data pin of the add-stage copy
for {set bit 0} {$bit < 14} {incr bit} {
  set source [$block findInst "u_cone.distance_pt\\\[$bit\\\]\$_DFF_P_"]
  set copy [$block findInst "u_cone.add_pt\\\[$bit\\\]\$_DFF_P_"]
  if {$source eq "NULL" || $copy eq "NULL"} {
    flow_fail "no distance_pt or add_pt flop for bit $bit"
  }
  set data [[$copy findITerm D] getNet]
  set driver [driver_of $data]
  set driver_inst [$driver getInst]
  set driver_input [[$driver_inst findITerm A] getNet]
  lassign [center $copy] x y
  puts [format "survey: bit %2d: QN net %s; add_pt at (%s, %s), D on %s from %s (%s) whose input is %s%s" $bit \
    [[[$source findITerm QN] getNet] getName] [um $x] [um $y] [$data getName] [$driver_inst getName] \
    [[$driver_inst getMaster] getName] [expr {$driver_input eq "NULL" ? "none" : [$driver_input getName]}] \
    [expr {$driver_input eq [[$source findITerm QN] getNet] ? ", the QN net" : ""}]]
}

# The tag's data cone, three cells deep
proc cone {iterm depth} {
  set inst [$iterm getInst]
  set pins {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set driver [driver_of [$input getNet]]
      lappend pins "[[$input getMTerm] getName]=[[$input getNet] getName]<-[expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]"
    }
  }
  puts "survey: [string repeat {  } $depth]cone [$inst getName] ([[$inst getMaster] getName]) at ([um [lindex [center $inst] 0]], [um [lindex [center $inst] 1]]): [join $pins {; }]"
  if {$depth >= 3} {
    return
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set driver [driver_of [$input getNet]]
      if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"} {
        cone $driver [expr {$depth + 1}]
      }
    }
  }
}
foreach inst $registers {
  if {[string match u_cone.add_charged* [$inst getName]]} {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver ne "NULL"} {
      cone $driver 1
    }
  }
}

# Spare clusters by distance from the tag register and from the centroid of the pT bits above bit 2
set tag [lindex [lmap inst $registers {expr {[string match u_cone.add_charged* [$inst getName]] ? $inst : [continue]}}] 0]
lassign [center $tag] tag_x tag_y
set sum_x 0.0
set sum_y 0.0
set bits 0
foreach inst $registers {
  if {[regexp {distance_pt\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit >= 3} {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr bits
  }
}
set pt_x [expr {$sum_x / $bits}]
set pt_y [expr {$sum_y / $bits}]
puts "survey: tag at ([um $tag_x], [um $tag_y]), centroid of $bits pT bits at ([um $pt_x], [um $pt_y])"
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(c\[0-9\]+_r\[0-9\]+)_tielo\$" [$inst getName] -> cluster]} {
    lassign [center $inst] x y
    set to_tag [expr {abs($x - $tag_x) + abs($y - $tag_y)}]
    set to_pt [expr {abs($x - $pt_x) + abs($y - $pt_y)}]
    lappend clusters [list [expr {$to_tag + $to_pt}] $cluster $x $y $to_tag $to_pt]
  }
}
foreach entry [lrange [lsort -real -index 0 $clusters] 0 11] {
  lassign $entry total cluster x y to_tag to_pt
  puts "survey: cluster $cluster at ([um $x], [um $y]): [um $to_tag] um from the tag, [um $to_pt] um from the pT centroid"
}
