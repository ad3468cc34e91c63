import re
import sys

import klayout.db as db

BLACK_BOXES = re.compile(r"^fakeram")


def merge(tech_file, def_file, gds_out, lef_files, gds_files, top_name):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # The LEF paths are given whole, since the technology's own paths count from the DEF's folder.
    options.lefdef_config.lef_files = lef_files
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds merge: no cell {top_name} in {def_file}")

    # CELL LAYOUTS
    # The DEF reader makes each cell from its LEF abstract. Those are emptied and filled from the
    # kit's GDS, while the vias that the reader made from the technology stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    # ONLY THE DESIGN'S TREE
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    empty = sorted({cell.name for cell in result.each_cell() if cell.is_empty()})
    missing = [name for name in empty if not BLACK_BOXES.match(name)]
    if missing:
        sys.exit(f"gds merge: cells without layout: {', '.join(missing[:10])}")
    # Without time stamps the same DEF always gives the same bytes, which the base digest needs.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(gds_out, save_options)
    boxes = ", ".join(name for name in empty)
    print(f"gds merge: wrote {gds_out}, {result.cells()} cells, black boxes: {boxes or 'none'}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) < 5 or "--lef" not in arguments or "--gds" not in arguments:
        sys.exit("usage: gds_merge.py TECH.lyt DESIGN.def OUT.gds TOP --lef LEF... --gds GDS...")
    tech_file, def_file, gds_out, top_name = arguments[:4]
    lef_at = arguments.index("--lef")
    gds_at = arguments.index("--gds")
    lef_files = arguments[lef_at + 1:gds_at] if lef_at < gds_at else arguments[lef_at + 1:]
    gds_files = arguments[gds_at + 1:] if gds_at > lef_at else arguments[gds_at + 1:lef_at]
    merge(tech_file, def_file, gds_out, lef_files, gds_files, top_name)
