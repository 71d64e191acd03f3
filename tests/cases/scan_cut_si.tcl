# Scan input of a flop in the middle of chain 5 left open
set check scan
set expect {chain 5 breaks after}

proc make_input {netlist cells dir} {
  set flops [chain_flops 5]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  write_file $dir/netlist.v [reconnect [design] $victim SI ""]
  return [list $dir/netlist.v $cells]
}
