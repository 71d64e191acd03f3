# The GDS without the label of scan_en
set view 6_final.gds
set check gds
set expect {ports without a label \(1\): scan_en}

proc make_view {source target} {
  exec $::env(VIEW_PYTHON) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text_string == "scan_en":
            shape.delete()
layout.write(sys.argv[2])
} $source $target
}
