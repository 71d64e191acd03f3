# tau_valid forced to X after its driver is cut off the port
set check xprop
set expect {tau_valid is x}

proc make_input {netlist cells dir} {
  set text [design]
  lassign $netlist::driver(tau_valid) driver pin
  set text [reconnect $text $driver $pin tau_valid_cut]
  regsub {\n\s*endmodule} $text "\n wire tau_valid_cut;\n assign tau_valid = 1'bx;\n&" text
  write_file $dir/netlist.v $text
  return [list $dir/netlist.v $cells]
}
