# A spare flop off the chains with its scan enable on scan_en instead of a tie-low
set check scan
set expect {off-chain scan flop spare_extra_dff_0 \(spare_\*\): SE is on scan_en}
set environment {SCAN_OFF_CHAIN spare_*}

proc make_input {netlist cells dir} {
  set text [design]
  foreach name {spare_extra_tielo spare_extra_dff_0} {
    if {[info exists netlist::master($name)]} {
      error "instance $name is in the netlist already"
    }
  }
  set spare [join {
    " wire spare_extra_tie_low;"
    " TIELOx1_ASAP7_75t_R spare_extra_tielo (.L(spare_extra_tie_low));"
    " SDFHx1_ASAP7_75t_R spare_extra_dff_0 (.CLK(clk), .D(spare_extra_tie_low), .QN(),"
    "    .SE(scan_en), .SI(spare_extra_tie_low));"
    ""
  } \n]
  if {![regexp -indices {\mmodule\s+pftau\M.*?\mendmodule\M} $text module]} {
    error "the netlist has no module pftau"
  }
  set end [expr {[lindex $module 1] - [string length endmodule] + 1}]
  write_file $dir/netlist.v [string range $text 0 [expr {$end - 1}]]$spare[string range $text $end end]
  return [list $dir/netlist.v $cells]
}
