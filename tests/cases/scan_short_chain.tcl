# Chain 12 bypasses one flop, whose scan input is tied low
set check scan
set expect {1 of \d+ scan flops are on no chain}

proc make_input {netlist cells dir} {
  set flops [chain_flops 12]
  set skipped [lindex $flops 200]
  set text [reconnect [design] [lindex $flops 201] SI [netlist::pin_net $skipped SI]]
  write_file $dir/netlist.v [reconnect $text $skipped SI "1'b0"]
  return [list $dir/netlist.v $cells]
}
