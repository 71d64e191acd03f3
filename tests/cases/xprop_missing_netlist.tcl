# Netlist that does not exist
set check xprop
set expect {netlist\.v is missing}

proc make_input {netlist cells dir} {
  return [list $dir/netlist.v $cells]
}
