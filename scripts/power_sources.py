#!/usr/bin/env python3
"""Writes the supply feed points of a level for sign-off. The top is fed on a
fixed lattice that stands for the parent's bumps: every 50 um along the M9
straps at x = 7.92 + 21.6 k um (VDD) and 4.32 + 21.6 k um (VSS), whatever
other straps the grid has. A partition is fed where the top's lowest straps
(M7) cross its own supply pins (M6), as placed in the top.

    python3 scripts/power_sources.py build/fre_top/6_final.def signoff/fre_top.power.toml
    python3 scripts/power_sources.py build/fre_top/6_final.def signoff/fre_lane.power.toml \
        --partition u_lane0 build/fre_lane/6_final.def
"""
import argparse
import re
import sys


def straps(path, layer, nets):
    """{net: [(x0, y0, x1, y1, width)]} in microns, from SPECIALNETS stripes."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")
    found = {net: [] for net in nets}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in found:
            continue
        for match in re.finditer(
            r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
            r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
            block,
        ):
            name, width, x0, y0, x1, y1 = match.groups()
            if name != layer:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            box = [int(v) / units for v in (x0, y0, x1, y1)]
            found[net].append((*box, int(width) / units))
    return found


def points(segments, pitch):
    """Feed points every pitch along each strap, the first half a pitch in."""
    result = []
    for x0, y0, x1, y1, _ in sorted(segments):
        horizontal = abs(y1 - y0) < abs(x1 - x0)
        start, end = sorted((x0, x1) if horizontal else (y0, y1))
        along = start + pitch / 2
        if end - start < pitch:
            along = (start + end) / 2
        while along <= end + 1e-6:
            result.append((along, y0) if horizontal else (x0, along))
            along += pitch
    return result


def lattice(segments, first, pitch, along_pitch):
    """Feed points on the straps whose centre lies on the lattice's columns."""
    columns = [segment for segment in segments
               if abs((segment[0] - first) / pitch - round((segment[0] - first) / pitch)) < 1e-3]
    if not columns:
        sys.exit(f"no strap on the lattice column {first} + k * {pitch} um")
    return points(columns, along_pitch)


def placement(path, instance):
    """(x, y) of a partition instance placed unrotated in a DEF, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(
        r"^\s*- " + re.escape(instance) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no placed instance {instance}")
    x, y, orientation = match.groups()
    if orientation != "N":
        sys.exit(f"{path}: {instance} is placed {orientation}; only unrotated partitions are handled")
    return int(x) / units, int(y) / units


def crossings(top_straps, own_straps, origin):
    """Points where a top strap crosses one of the partition's own, in the
    partition's coordinates."""
    ox, oy = origin
    result = []
    for tx0, ty0, tx1, ty1, _ in top_straps:
        top_vertical = abs(tx1 - tx0) < abs(ty1 - ty0)
        for x0, y0, x1, y1, _ in own_straps:
            own_vertical = abs(x1 - x0) < abs(y1 - y0)
            if top_vertical == own_vertical:
                continue
            if top_vertical:
                x, y = tx0 - ox, y0
                inside = min(x0, x1) <= x <= max(x0, x1) and min(ty0, ty1) <= y + oy <= max(ty0, ty1)
            else:
                x, y = x0, ty0 - oy
                inside = min(y0, y1) <= y <= max(y0, y1) and min(tx0, tx1) <= x + ox <= max(tx0, tx1)
            if inside:
                result.append((x, y))
    return sorted(set(result))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="feed points along a strap")
    parser.add_argument("--columns", default="VDD=7.92,VSS=4.32",
                        help="x of each net's first lattice column, in um")
    parser.add_argument("--column-pitch", type=float, default=21.6)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--partition", nargs=2, metavar=("INSTANCE", "PARTITION_DEF"),
                        help="feed points of a partition where the top's straps cross its own")
    parser.add_argument("--top-layer", default="M7", help="the top's straps over a partition")
    parser.add_argument("--pin-layer", default="M6", help="a partition's supply pins")
    args = parser.parse_args()

    nets = args.nets.split(",")
    if args.partition:
        instance, partition_def = args.partition
        origin = placement(args.def_file, instance)
        top = straps(args.def_file, args.top_layer, nets)
        own = straps(partition_def, args.pin_layer, nets)
        layer = args.pin_layer
        lines = [
            f"# Generated by scripts/power_sources.py from {args.def_file} and {partition_def}: supply",
            f"# feed points where the top's {args.top_layer} straps cross the {args.pin_layer} supply pins of",
            f"# {instance}. Run it again after a change of either grid.",
            "[power]",
        ]
    else:
        found = straps(args.def_file, args.layer, nets)
        layer = args.layer
        lines = [
            f"# Generated by scripts/power_sources.py from {args.def_file}: supply feed points",
            f"# every {args.pitch:g} um along the {args.layer} straps at {args.columns} + {args.column_pitch:g} k um.",
            "# Run it again after a change of the grid; the lattice itself stays.",
            "[power]",
        ]
    for net in nets:
        if args.partition:
            feed = crossings(top[net], own[net], origin)
            count = len(own[net])
        else:
            first = dict(item.split("=") for item in args.columns.split(","))[net]
            feed = lattice(found[net], float(first), args.column_pitch, args.pitch)
            count = len(found[net])
        if not feed:
            sys.exit(f"{args.def_file}: no feed points on {net}")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for x, y in feed]
        lines.append("]")
        print(f"{net}: {count} straps, {len(feed)} points")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
