# Netlist that does not exist
set check scan
set expect {netlist\.v is missing}

proc make_input {netlist cells dir} {
  return [list $dir/netlist.v $cells]
}
