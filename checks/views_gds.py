"""GDS view read back: top cell, outline, port labels and macros against the routed layout."""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# DEF orientations as KLayout's rotation codes
ORIENTATIONS = {"R0": db.DTrans.R0, "R90": db.DTrans.R90, "R180": db.DTrans.R180, "R270": db.DTrans.R270,
                "MX": db.DTrans.M0, "MX90": db.DTrans.M45, "MY": db.DTrans.M90, "MY90": db.DTrans.M135}


def abort(message):
    print("views_gds: FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        abort("cannot read %s (the layout check writes it): %s" % (path, error))


def main():
    views = os.environ.get("VIEW_DIR", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=os.path.join(views, "6_final.gds") if views else None)
    parser.add_argument("--top", default=os.environ.get("DESIGN", "pftau"))
    parser.add_argument("--check-dir", default=os.environ.get("VIEW_CHECK_DIR") or os.path.join(views, "check"))
    options = parser.parse_args()
    if not options.gds:
        abort("give --gds or set VIEW_DIR")

    die = None
    macros = {}
    for row in read_table(options.check_dir + "/layout.tsv"):
        if row[0] == "die" and len(row) == 5:
            die = [float(value) for value in row[1:]]
        elif row[0] == "macro" and len(row) == 6:
            macros[row[1]] = (row[2], float(row[3]), float(row[4]), row[5])
        else:
            abort("layout.tsv: cannot read the line '%s'" % "\t".join(row))
    ports = [row[0] for row in read_table(options.check_dir + "/ports.tsv")[1:]]
    if die is None or not macros or not ports:
        abort("layout.tsv or ports.tsv lists no die, macros or ports")

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        abort("cannot read %s: %s" % (options.gds, error))
    failures = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        abort("top cells are %s, not %s alone" % (", ".join(tops) or "none", options.top))
    top = layout.cell(options.top)
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print("views_gds: top cell %s, %d cells, outline %.3f %.3f %.3f %.3f um" % (
        options.top, layout.cells(), *outline))
    if any(abs(value - expected) > layout.dbu for value, expected in zip(outline, die)):
        failures.append("outline %s differs from the die %s" % (outline, die))

    # Port labels, on whichever layer the pin lies
    labels = set()
    for index in layout.layer_indexes():
        labels.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    missing = sorted((set(ports) | {"VDD", "VSS"}) - labels)
    extra = sorted(labels - set(ports) - {"VDD", "VSS"})
    if missing:
        failures.append("ports without a label (%d): %s" % (len(missing), " ".join(missing[:10])))
    if extra:
        failures.append("labels of no port: %s" % " ".join(extra[:10]))
    print("views_gds: %d port labels" % len(labels))

    # Macros, by the instance name that the DEF import keeps as property 1
    macro_masters = {master for master, *_ in macros.values()}
    placed = {}
    masters = set()
    for instance in top.each_inst():
        name = instance.cell.name
        masters.add(name)
        if name in macro_masters:
            placed[instance.property(1)] = (name, instance.dtrans)
    for name, (master, x, y, orient) in sorted(macros.items()):
        if name not in placed:
            failures.append("macro %s (%s) is not in the GDS" % (name, master))
            continue
        cell_name, trans = placed.pop(name)
        if orient not in ORIENTATIONS:
            failures.append("macro %s has the orientation %s, which this check does not know" % (name, orient))
            continue
        expected = db.DTrans(ORIENTATIONS[orient], db.DVector(x, y))
        if cell_name != master or trans.rot != expected.rot or (trans.disp - expected.disp).length() > layout.dbu:
            failures.append("macro %s is %s at %s in the GDS, %s at %s in the layout" % (
                name, cell_name, trans, master, expected))
    for name, (cell_name, trans) in sorted(placed.items()):
        failures.append("the GDS places %s as %s at %s, which the layout lacks" % (cell_name, name, trans))

    # A macro is a black box, since the kit has no layout for it; every other cell has its own
    for master in sorted(macro_masters):
        cell = layout.cell(master)
        if cell is None:
            failures.append("no cell %s in the GDS" % master)
            continue
        count = sum(1 for instance in top.each_inst() if instance.cell.name == master)
        kind = "black box (no shapes, no subcells)" if cell.is_empty() else "cell with its own layout"
        print("views_gds: %d instances of %s, a %s" % (count, master, kind))
        if not cell.is_empty():
            failures.append("%s has a layout of its own, which the flow never merges" % master)
    empty = sorted(name for name in masters if layout.cell(name).is_empty()
                   and name not in macro_masters)
    if empty:
        failures.append("cells without layout: %s" % " ".join(empty))
    print("views_gds: %d placed masters, %d instances in the top cell" % (len(masters), top.child_instances()))

    for message in failures:
        print("views_gds: FAIL: " + message, file=sys.stderr)
    if failures:
        print("views_gds: FAIL: GDS against the layout, failures: %d" % len(failures), file=sys.stderr)
        sys.exit(1)
    print("views_gds: PASS")


main()
