"""Adds to a level's abstract the metal and cuts that its GDS draws past the outline.

The abstract from flow/abstract.tcl blocks each layer up to the outline and no
further. The level's own layout reaches past it: the power grid's via stacks on
the rails along the north and south edges stand half outside (their M3 to M7
pads 12 to 27 nm past the edge, their cuts 9 to 12 nm), and so do the rails
on M1 and M2 (9 nm). A parent's router that sees only the outline may bring a
wire closer than the kit's spacing to that metal. Each piece of a routing or
cut layer that lies outside the outline becomes a blockage rectangle on its
layer in the abstract.

A piece that touches a signal pin of the abstract on its layer stops the
script: the parent's router would take a wire to that pin for a short.
"""

import argparse
import re
import sys

import klayout.db as db

# how far past the outline metal is looked for, in um
REACH = 5.0


def lef_layers(tech_lef):
    """Routing and cut layers of the technology LEF, in order."""
    layers = []
    name = None
    for line in open(tech_lef):
        words = line.split()
        start = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if start and name is None:
            name = start.group(1)
        elif name and len(words) >= 2 and words[0] == "TYPE":
            if words[1] in ("ROUTING", "CUT") and name not in layers:
                layers.append(name)
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return layers


def read_abstract(lines):
    """Macro name, size, and the signal pins' rectangles by layer. The supply
    pins, which the parent's power grid reaches and not its router, are left
    out."""
    macro = size = None
    pins = {}
    layer = None
    in_pin = False
    shapes = []
    use = None

    def close_pin():
        if use not in ("POWER", "GROUND"):
            for name, box in shapes:
                pins.setdefault(name, []).append(box)
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ValueError("more than one MACRO")
            macro = words[1]
        elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
            raise ValueError(f"ORIGIN {words[1]} {words[2]}: only an origin at 0 0 is read")
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            if in_pin:
                close_pin()
            in_pin = True
            shapes = []
            use = None
        elif words[0] == "OBS":
            if in_pin:
                close_pin()
            in_pin = False
        elif in_pin and words[0] == "USE":
            use = words[1]
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT":
            shapes.append((layer, db.DBox(*[float(v) for v in words[1:5]])))
        elif in_pin and words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"pin shape {words[0]} is not read")
    if in_pin:
        raise ValueError("no OBS section after the pins")
    if macro is None or size is None:
        raise ValueError("no MACRO with a SIZE")
    return macro, size, pins


def outside_pieces(layout, cell, index, width, height):
    """Parts of the cell's shapes on a layer that lie outside its outline, as rectangles in um."""
    outline = db.DBox(0, 0, width, height)
    frames = [
        db.DBox(-REACH, height, width + REACH, height + REACH),
        db.DBox(-REACH, -REACH, width + REACH, 0),
        db.DBox(-REACH, 0, 0, height),
        db.DBox(width, 0, width + REACH, height),
    ]
    region = db.Region()
    for frame in frames:
        region.insert(db.Region(cell.begin_shapes_rec_overlapping(index, frame)))
    region -= db.Region(outline.to_itype(layout.dbu))
    region.merge()
    boxes = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                raise ValueError(f"piece {piece} is not a rectangle")
            boxes.append(piece.bbox().to_dtype(layout.dbu))
    return sorted(boxes, key=lambda b: (b.left, b.bottom))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with blockages up to the outline")
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file, with the layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing and cut layers")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pieces", help="also list the pieces, a line each: MACRO LAYER X0 Y0 X1 Y1 (um)")
    arguments = parser.parse_args()

    lines = open(arguments.lef).read().split("\n")
    try:
        macro, (width, height), pins = read_abstract(lines)
    except ValueError as error:
        print(f"abstract_overhang: {arguments.lef}: {error}")
        return 1

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map
    gds_layer = {}
    for text in layer_map.to_string().split("\n"):
        found = re.match(r"^\s*([A-Za-z0-9_]+)\s*:\s*(\d+)/(\d+)\s*$", text)
        if found:
            gds_layer[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    layers = lef_layers(arguments.tech_lef)
    # a layer that the map doesn't name can't be drawn in the GDS (the kit's
    # Pad): it is named in the output and not read
    unmapped = [name for name in layers if name not in gds_layer]
    layers = [name for name in layers if name in gds_layer]
    if not layers:
        print(f"abstract_overhang: no routing or cut layer of {arguments.tech_lef} in the map of {arguments.tech}")
        return 1

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(macro)
    if cell is None or len(layout.top_cells()) != 1 or layout.top_cell().name != macro:
        print(f"abstract_overhang: {arguments.gds} has no single top cell {macro}")
        return 1
    if abs(cell.dbbox().left) > REACH or abs(cell.dbbox().bottom) > REACH:
        print(f"abstract_overhang: {arguments.gds} is not drawn at the abstract's origin")
        return 1

    pieces = {}
    for name in layers:
        index = layout.find_layer(*gds_layer[name])
        if index is None:
            continue
        boxes = outside_pieces(layout, cell, index, width, height)
        if not boxes:
            continue
        for box in boxes:
            for pin in pins.get(name, []):
                if box.touches(pin):
                    print(f"abstract_overhang: {name} {box} past the outline touches pin shape {pin}")
                    return 1
        pieces[name] = boxes

    # blockage rectangles go after the layer's own in the OBS section, or
    # under a new LAYER statement at its end
    out = []
    in_obs = False
    current = None
    added = set()

    def flush(layer):
        if layer in pieces and layer not in added:
            out.extend(f"     RECT  {b.left:.4f} {b.bottom:.4f} {b.right:.4f} {b.top:.4f} ;" for b in pieces[layer])
            added.add(layer)

    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            flush(current)
            current = words[1]
        elif in_obs and words == ["END"]:
            flush(current)
            out.append(f"    # metal and cuts of the layout past the outline: scripts/abstract_overhang.py")
            for layer in layers:
                if layer in pieces and layer not in added:
                    out.append(f"    LAYER {layer} ;")
                    flush(layer)
            in_obs = False
        out.append(line)
    if pieces and not added:
        print(f"abstract_overhang: {arguments.lef} has no OBS section")
        return 1

    with open(arguments.output, "w") as file:
        file.write("\n".join(out))
    if arguments.pieces:
        with open(arguments.pieces, "w") as file:
            file.write(f"# metal and cuts of {arguments.gds} past the outline of {macro}, "
                       "written by scripts/abstract_overhang.py\n")
            for layer in layers:
                for b in pieces.get(layer, []):
                    file.write(f"{macro} {layer} {b.left:.4f} {b.bottom:.4f} {b.right:.4f} {b.top:.4f}\n")
    for name in layers:
        if name in pieces:
            reach = max(max(-b.bottom, b.top - height, -b.left, b.right - width) for b in pieces[name])
            print(f"{macro} {name}: {len(pieces[name])} blockage rectangles past the outline, up to {reach * 1000:.0f} nm")
    if not pieces:
        print(f"{macro}: no metal or cut past the outline")
    if unmapped:
        print(f"{macro}: not read, no GDS layer in the map: {' '.join(unmapped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
