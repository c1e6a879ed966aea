"""GDS of a level: the routed DEF with the kit's cell layouts, cells kept as instances."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def content(cell):
    """Shapes and instances of a cell, by GDS layer and cell name, for comparison across layouts."""
    layout = cell.layout()
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items += [(info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each()]
    items += [("instance", layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst()]
    return sorted(items)


def read_block(layout, top, path):
    """Puts a hardened block's own GDS in place of its LEF cell. The kit's
    cells come from the layout; a via cell of the block that has a namesake
    here with other shapes is renamed after the block."""
    block = db.Layout()
    block.read(path)
    roots = [cell for cell in block.top_cells() if layout.cell(cell.name) is not None]
    if len(roots) != 1:
        print(f"merge_gds: {path} has no single top cell that {top.name} instantiates")
        return False
    name = roots[0].name
    for index in roots[0].called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty() or content(existing) == content(cell):
            continue
        if not (cell.name.startswith("VIA") or re.match(r"^via\d", cell.name, re.I)):
            print(f"merge_gds: cell {cell.name} of {path} differs from the one of the same name here")
            return False
        cell.name = f"{cell.name}_{name}"

    # The emptied LEF cell steps aside while the block's new cells come in,
    # then takes over the content of the block's top cell.
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, os.path.basename(path))
        block.write(renamed)
        placeholder = layout.cell(name)
        placeholder.name = name + "$lef"
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(renamed, options)
    cell = layout.cell(name)
    placeholder.copy_shapes(cell)
    placeholder.copy_instances(cell)
    layout.delete_cell(cell.cell_index())
    placeholder.name = name
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, with its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks, each with its own top cell")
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
    for path in arguments.blocks:
        if not read_block(layout, top, path):
            return 1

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

    # No write time in the library and structure headers, so that the same
    # DEF gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"merge_gds: {arguments.output}, top {arguments.top}, {len(keep) - 1} cells under it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
