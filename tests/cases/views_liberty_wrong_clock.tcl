# The FF view times cfg_ack from clk, not from the register port's clock
set view pftau_FF.lib
set check liberty
set corner FF
set expect {the output arcs of cfg_ack start at clk, not at cfg_clk}

proc make_view {source target} {
  set text [read_text $source]
  foreach span [lreverse [timing_spans $text cfg_ack rising_edge]] {
    set group [string map {{related_pin : "cfg_clk"} {related_pin : "clk"}} [string range $text {*}$span]]
    set text [string replace $text {*}$span $group]
  }
  write_text $target $text
}
