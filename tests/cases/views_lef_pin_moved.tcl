# trk_data[5] half a micron east in the abstract, off its place in the layout
set view pftau.lef
set check lef
set expect {LEF pin trk_data\[5\] at .* differs from the layout}

proc make_view {source target} {
  set text [read_text $source]
  set span [lef_pin_span $text {trk_data[5]}]
  set pin [string range $text {*}$span]
  regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $pin rect x1 y1 x2 y2
  set moved [format "RECT  %.3f %s %.3f %s" [expr {$x1 + 0.5}] $y1 [expr {$x2 + 0.5}] $y2]
  write_text $target [string replace $text {*}$span [string map [list $rect $moved] $pin]]
}
