# The TT view loses both clock-to-output arcs of tau_valid
set view pftau_TT.lib
set check liberty
set corner TT
set expect {output tau_valid has no clock-to-output arc}

proc make_view {source target} {
  write_text $target [remove_timing [read_text $source] tau_valid rising_edge]
}
