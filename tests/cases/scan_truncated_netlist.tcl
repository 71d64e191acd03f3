# Netlist cut off halfway through
set check scan
set expect {has no end|unparsed statement}

proc make_input {netlist cells dir} {
  set text [read_file $netlist]
  write_file $dir/netlist.v [string range $text 0 [expr {[string length $text] / 2}]]
  return [list $dir/netlist.v $cells]
}
