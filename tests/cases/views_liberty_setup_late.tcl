# The SS view asks 20 ps more setup at trk_data[0] than the layout needs
set view pftau_SS.lib
set check liberty
set corner SS
set expect {input setup of trk_data\[0\] in the view is \+20\.[0-9]+ ps from the layout's own}

proc make_view {source target} {
  write_text $target [shift_timing [read_text $source] {trk_data[0]} setup_rising 20]
}
