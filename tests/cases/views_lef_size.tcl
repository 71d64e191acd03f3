# The abstract two microns narrower than the die
set view pftau.lef
set check lef
set expect {LEF size 160.864 x 81.540 um differs from the die}

proc make_view {source target} {
  write_text $target [regsub {SIZE 162.864 BY} [read_text $source] {SIZE 160.864 BY}]
}
