# The abstract without its VSS pin
set view pftau.lef
set check lef
set expect {supply pin VSS is missing from the LEF}

proc make_view {source target} {
  set text [read_text $source]
  write_text $target [string replace $text {*}[lef_pin_span $text VSS] ""]
}
