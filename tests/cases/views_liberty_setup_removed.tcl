# The SS view loses the setup arc of trk_valid
set view pftau_SS.lib
set check liberty
set corner SS
set expect {input trk_valid has no setup arc}

proc make_view {source target} {
  write_text $target [remove_timing [read_text $source] trk_valid setup_rising]
}
