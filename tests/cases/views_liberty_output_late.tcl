# The SS view makes tau_valid 10 ps later than the layout drives it
set view pftau_SS.lib
set check liberty
set corner SS
set expect {clock-to-output of tau_valid in the view is \+10\.[0-9]+ ps from the layout's own}

proc make_view {source target} {
  write_text $target [shift_timing [read_text $source] tau_valid rising_edge 10]
}
