# Two flops of chains 3 and 4 trade places, so one chain grows and the other shrinks
set check scan
set expect {chain 3 ends on scan_out\[4\]}

proc make_input {netlist cells dir} {
  set first [lindex [chain_flops 3] 100]
  set second [lindex [chain_flops 4] 300]
  set first_si [netlist::pin_net $first SI]
  set second_si [netlist::pin_net $second SI]
  set text [reconnect [design] $first SI $second_si]
  set text [reconnect $text $second SI $first_si]
  write_file $dir/netlist.v $text
  return [list $dir/netlist.v $cells]
}
