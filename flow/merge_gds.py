"""GDS of a level: the routed DEF with the kit's cell layouts, cells kept as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, with its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout (black boxes)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The technology file names its LEF relative to a flow folder; the
    # absolute paths given here take its place.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
        return 1

    # Cells that stand for LEF macros are emptied, so that the kit's layouts
    # fill them; vias keep the shapes that the DEF reader made.
    via_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA") or re.match(r"^via\d", cell.name, re.I):
            via_cells.add(cell.cell_index())
            continue
        cell.clear()

    for path in arguments.gds:
        layout.read(path)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if index in via_cells or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells without a layout: {', '.join(sorted(empty)[:10])}")
        return 1

    # only the top cell and what it calls
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    layout.write(arguments.output)
    print(f"merge_gds: {arguments.output}, top {arguments.top}, {len(keep) - 1} cells under it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
