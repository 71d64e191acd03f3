"""Stream the final DEF to GDS with the kit's cell layouts; macros without one stay empty."""

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


# klayout -zz -rd NAME=VALUE, or NAME=VALUE arguments under a plain Python
def settings():
    names = ("def", "gds", "lyt", "lefs", "cells", "top")
    values = {}
    for name in names:
        if name in globals():
            values[name] = globals()[name]
    for argument in sys.argv[1:]:
        if "=" in argument:
            name, value = argument.split("=", 1)
            values[name] = value
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise SystemExit("gds_merge: missing " + ", ".join(missing))
    values["lefs"] = values["lefs"].split()
    values["cells"] = values["cells"].split()
    return values


def main():
    config = settings()

    technology = db.Technology()
    technology.load(config["lyt"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, so give them in full
    lefdef.lef_files = config["lefs"]
    lefdef.read_lef_with_def = False
    # Cells come from their GDS below, never from LEF geometry
    lefdef.macro_resolution_mode = 2
    # Placement blockages and regions are no mask layers
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(config["def"], options)
    top = layout.cell(config["top"])
    if top is None:
        raise SystemExit("gds_merge: no cell " + config["top"] + " in " + config["def"])

    # Cell layouts, merged into the DEF's empty cells of the same name
    for path in config["cells"]:
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
        layout.read(path, cell_options)

    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    unexpected = [name for name in empty if not name.startswith("fakeregfile")]
    if unexpected:
        raise SystemExit("gds_merge: no layout for " + ", ".join(unexpected))

    # Only the design and what it places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(config["gds"])
    print("gds_merge: %s with %d placed masters, empty: %s" % (config["gds"], len(placed), ", ".join(empty) or "none"))


main()
