# Scan enable of one flop in chain 9 tied low: the chain traces whole, but the flop
# captures its functional input while shifting
set check scan
set expect {chain 9: \d+ of \d+ bits wrong}

proc make_input {netlist cells dir} {
  set flops [chain_flops 9]
  set victim [lindex $flops [expr {[llength $flops] / 3}]]
  write_file $dir/netlist.v [reconnect [design] $victim SE "1'b0"]
  return [list $dir/netlist.v $cells]
}
