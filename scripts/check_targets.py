#!/usr/bin/env python3
"""Hold-buffer area, SLVT share and utilization of a placed or routed level."""

import argparse
import gzip
import os
import re
import sys

HOLD_BUFFER_SHARE = 10.0
SLVT_SHARE = 28.0
UTILIZATION = {"fre_lane": 52.0, "fre_combine": 54.0}

# Utilization counts after the clock tree and repair. A placed level still
# lacks both, so it may lie up to 8 points under the target and 2 over. After
# clock tree synthesis it must lie within 2 points either way.
UTILIZATION_BAND = {"place": (8.0, 2.0), "final": (2.0, 2.0)}

# The router's hold repair names every buffer that it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")

# Shares count standard cells only. Taps, decaps, macros and partitions count
# for utilization alone, and fill cells for nothing.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = read_text(path)
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        if not cells:
            raise InputError(f"{path}: no cells")
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[cell.end():end])
            if not area:
                raise InputError(f"{path}: cell {cell.group(1)} has no area")
            areas[cell.group(1)] = float(area.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(2))
            if not size:
                raise InputError(f"{path}: macro {macro.group(1)} has no size")
            kind = re.search(r"\bCLASS\s+(\w+)", macro.group(2))
            sizes[macro.group(1)] = float(size.group(1)) * float(size.group(2))
            classes[macro.group(1)] = kind.group(1) if kind else ""
    if not sizes:
        raise InputError("no LEF macros read")
    return sizes, classes


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not (design and units and die and section):
        raise InputError(f"{path}: DESIGN, UNITS, DIEAREA or COMPONENTS missing")
    if not re.search(r"^\s*END\s+DESIGN\s*$", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise InputError(f"{path}: unparsed component: {statement[:80]}")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS {section.group(1)}, {len(components)} read")

    # The core is the extent of the rows, as a reader of the DEF sees it.
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise InputError(f"{path}: no rows")
    heights = sorted({int(row[1]) for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        raise InputError(f"{path}: one row only, no row height")
    x0 = min(int(row[0]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    core = (x1 - x0) * (heights[-1] + pitch - heights[0]) / scale ** 2
    die_area = (int(die.group(3)) - int(die.group(1))) * (int(die.group(4)) - int(die.group(2))) / scale ** 2
    return design.group(1), components, core, die_area


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"\bmodule\s+([^\s(;]+)(.*?)\bendmodule\b", text, re.S)}
    if top is None:
        if len(modules) != 1:
            raise InputError(f"{path}: {len(modules)} modules, name the level with --level")
        top = next(iter(modules))
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    components = []
    for statement in modules[top].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|assign|supply0|supply1)\b", statement) \
                or statement.startswith("("):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        components.append((match.group(2).lstrip("\\"), match.group(1)))
    return top, components


def count_cells(components, areas, sizes, classes, blocks, source):
    counts = {"cells": 0, "cell_area": 0.0, "slvt": 0, "hold": [], "hold_area": 0.0, "placed_area": 0.0, "blocks": 0}
    unknown = set()
    for name, master in components:
        if master in blocks or classes.get(master) == "BLOCK":
            counts["blocks"] += 1
            if master not in sizes:
                unknown.add(master)
                continue
            counts["placed_area"] += sizes[master]
            continue
        if not KIT_CELL.search(master):
            unknown.add(master)
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if not master.startswith("FILLER"):
            counts["placed_area"] += sizes[master]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        counts["cells"] += 1
        counts["cell_area"] += areas[master]
        if master.endswith("_SL"):
            counts["slvt"] += 1
        if HOLD_NAME.match(name):
            counts["hold"].append(master)
            counts["hold_area"] += areas[master]
    if unknown:
        raise InputError(f"{source}: {len(unknown)} masters without Liberty area or LEF size: "
                         + ", ".join(sorted(unknown)[:8]))
    if counts["cells"] == 0:
        raise InputError(f"{source}: no standard cells")
    return counts


def stage_of(path):
    name = os.path.basename(path)
    match = re.match(r"^(\d)_", name)
    if not match:
        return None
    return "place" if int(match.group(1)) <= 3 else "final"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of the level")
    parser.add_argument("--netlist", help="Verilog netlist, where no DEF is given")
    parser.add_argument("--level", help="design name; default: from the DEF or netlist")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_BAND), help="default: from the DEF's file name")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="partition masters inside the level")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                        help="layout of a partition inside the level, for the hold buffers of the whole design")
    arguments = parser.parse_args()

    try:
        if not arguments.def_file and not arguments.netlist:
            raise InputError("give --def or --netlist")
        areas = liberty_areas(arguments.liberty)
        sizes, classes = lef_sizes(arguments.lef)
        if arguments.def_file:
            level, components, core, die = read_def(arguments.def_file)
            source = arguments.def_file
        else:
            level, components = read_netlist(arguments.netlist, arguments.level)
            core = die = None
            source = arguments.netlist
        level = arguments.level or level
        if not components:
            raise InputError(f"{source}: no instances")

        counts = count_cells(components, areas, sizes, classes, arguments.block, source)
        partitions = []
        for entry in arguments.partition:
            master, _, path = entry.partition("=")
            if not master or not path:
                raise InputError(f"--partition {entry}: give MASTER=DEF")
            design, inner, _, _ = read_def(path)
            if design != master:
                raise InputError(f"{path}: the layout of {design}, not of {master}")
            copies = sum(1 for _, placed in components if placed == master)
            if copies == 0:
                raise InputError(f"{source}: no copy of {master}")
            partitions.append((master, copies, path, count_cells(inner, areas, sizes, classes, [], path)))
        # A block without a Liberty area among the kit's files is a partition.
        left_out = sorted({master for _, master in components
                           if (master in arguments.block or classes.get(master) == "BLOCK") and master not in areas}
                          - {entry[0] for entry in partitions})
        if partitions and left_out:
            raise InputError(f"{source}: partitions without a layout given: {', '.join(left_out)}")
    except InputError as error:
        print(f"FAIL  input: {error}")
        return 1

    failed = 0

    def result(passed, text):
        nonlocal failed
        failed += 0 if passed else 1
        print(f"{'pass' if passed else 'FAIL'}  {level} {text}")

    cells, cell_area, slvt = counts["cells"], counts["cell_area"], counts["slvt"]
    print(f"{level}: {source}, {cells} standard cells of {cell_area:.1f} um2, {counts['blocks']} macros and partitions")

    # The target is judged on the level's own standard cells, as for every
    # level. With its partitions given, the share over the whole design, every
    # partition copy counted, is printed as a figure only.
    hold, hold_area = counts["hold"], counts["hold_area"]
    share = 100.0 * hold_area / cell_area
    kinds = sorted(set(hold))
    text = (f"hold buffers: {len(hold)} cells of {hold_area:.1f} um2, {share:.2f}% of its own cell area"
            + (f", masters {', '.join(kinds[:6])}" if kinds else ""))
    result(share < HOLD_BUFFER_SHARE, f"{text} (target under {HOLD_BUFFER_SHARE:.0f}%)")
    for master, _, _, inner in partitions:
        kinds += sorted(set(inner["hold"]))
    non_buffers = sorted({master for master in kinds if not re.match(r"^(BUF|HB)", master)})
    if non_buffers:
        result(False, f"hold buffers: cells named hold<N> that are no buffers: {', '.join(non_buffers)}")

    if partitions:
        rows = [(level, 1, counts)] + [(master, copies, inner) for master, copies, _, inner in partitions]
        total_cells = sum(copies * entry["cell_area"] for _, copies, entry in rows)
        total_hold = sum(copies * entry["hold_area"] for _, copies, entry in rows)
        copies_text = ", ".join(f"{copies} x {master}" for master, copies, _, _ in partitions)
        share = 100.0 * total_hold / total_cells
        print(f"note  {level} whole-design hold buffers: {total_hold:.1f} of {total_cells:.1f} um2 of standard cells "
              f"in the level and {copies_text}, {share:.2f}% (a figure; the target is judged on the level's own "
              f"cells above)")
        print(f"      {'level':<12} {'copies':>6} {'hold buffers':>12} {'hold um2':>10} {'cell um2':>11} "
              f"{'own share':>9} {'of the flat':>11}")
        for name, copies, entry in rows:
            print(f"      {name:<12} {copies:>6} {copies * len(entry['hold']):>12} {copies * entry['hold_area']:>10.1f} "
                  f"{copies * entry['cell_area']:>11.1f} {100.0 * entry['hold_area'] / entry['cell_area']:>8.2f}% "
                  f"{100.0 * copies * entry['hold_area'] / total_cells:>10.2f}%")
        for master, _, path, _ in partitions:
            print(f"      {master}: {path}")

    share = 100.0 * slvt / cells
    result(share <= SLVT_SHARE, f"SLVT: {slvt} of {cells} cells, {share:.2f}% (target at most {SLVT_SHARE:.0f}%)")

    if level in UTILIZATION:
        target = UTILIZATION[level]
        stage = arguments.stage or (stage_of(arguments.def_file) if arguments.def_file else None)
        if core is None:
            result(False, f"utilization: not measured, a netlist has no core (target {target:.0f}%)")
        elif stage is None:
            result(False, f"utilization: stage of {arguments.def_file} not known, give --stage")
        else:
            below, above = UTILIZATION_BAND[stage]
            utilization = 100.0 * counts["placed_area"] / core
            result(target - below <= utilization <= target + above,
                   f"utilization: {counts['placed_area']:.1f} of {core:.1f} um2 core (die {die:.1f} um2), "
                   f"{utilization:.2f}% (target {target:.0f}%, at {stage} {target - below:.0f} to {target + above:.0f}%)")
    else:
        print(f"note  {level} utilization: the specification sets no target for this level")

    print(f"{level}: {'all targets met' if failed == 0 else f'{failed} targets missed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
