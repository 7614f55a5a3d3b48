import os
import re
import sys

import klayout.db as db


def main():
    layer_tech = os.environ["FLOW_LAYER_TECH"]
    lefs = os.environ["FLOW_LEFS"].split()
    cell_gds = os.environ["FLOW_CELL_GDS"].split()
    allow_empty = re.compile(os.environ["FLOW_ALLOW_EMPTY"])

    # DEF with the LEF views, by the kit's layer map
    technology = db.Technology()
    technology.load(layer_tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(os.environ["FLOW_DEF"], options)
    top = layout.top_cell()

    # cell layouts in place of their LEF views
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = library.cell(cell.name)
        if source is None:
            # a macro without a layout is left empty, as the kit's own flow leaves it, since
            # its LEF pins drawn beside the wires that reach them break the M4 spacing rule
            if allow_empty.fullmatch(cell.name):
                cell.clear()
            elif not cell.name.startswith("VIA"):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    layout.write(os.environ["FLOW_GDS"])
    print(f"{os.environ['FLOW_GDS']}: top {top.name}, {layout.cells()} cells")


main()
