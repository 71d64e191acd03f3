# A simulator command that exits cleanly and writes nothing
set check xprop
set expect {holds no verdict}
set environment {XPROP_SIM true}

proc make_input {netlist cells dir} {
  return [list $netlist $cells]
}
