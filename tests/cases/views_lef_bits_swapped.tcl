# trk_data[3] and trk_data[4] trade places in the abstract, so the bus is no longer LSB first
set view pftau.lef
set check lef
set expect {pin trk_data\[4\] breaks the LSB-first order}

proc make_view {source target} {
  set text [read_text $source]
  foreach bit {3 4} {
    regexp {RECT\s+[-0-9.]+ [^;]*;} [string range $text {*}[lef_pin_span $text "trk_data\[$bit\]"]] rect($bit)
  }
  write_text $target [string map [list $rect(3) $rect(4) $rect(4) $rect(3)] $text]
}
