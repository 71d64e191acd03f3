# The GDS without the tau buffer's register file
set view 6_final.gds
set check gds
set expect {macro u_tau_out.u_ram.u_macro \(fakeregfile_64x64\) is not in the GDS}

proc make_view {source target} {
  exec $::env(VIEW_PYTHON) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for instance in list(layout.top_cell().each_inst()):
    if instance.property(1) == "u_tau_out.u_ram.u_macro":
        instance.delete()
layout.write(sys.argv[2])
} $source $target
}
