# The GDS with the layout of one standard cell left out
set view 6_final.gds
set check gds
set expect {cells without layout: .*INVx1_ASAP7_75t_R}

proc make_view {source target} {
  exec $::env(VIEW_PYTHON) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("INVx1_ASAP7_75t_R").clear()
layout.write(sys.argv[2])
} $source $target
}
