# An off-chain pattern with row and column swapped, which matches no flop
set check scan
set expect {SCAN_OFF_CHAIN pattern 'spare_r\*_c\*_dff_\*' matches no scan flop}
set environment {SCAN_OFF_CHAIN spare_r*_c*_dff_*}

proc make_input {netlist cells dir} {
  return [list $netlist $cells]
}
