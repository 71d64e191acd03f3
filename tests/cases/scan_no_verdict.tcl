# A simulator command that exits cleanly and writes nothing
set check scan
set expect {holds no verdict}
set environment {SCAN_SIM true}

proc make_input {netlist cells dir} {
  return [list $netlist $cells]
}
