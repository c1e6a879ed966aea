"""Check the hand-off views and write their manifest.

    python scripts/handoff_manifest.py --commit HASH --output MANIFEST.tsv KIND:LEVEL:CORNER_OR_MODE:FILE ...

Each file is read and checked for what its kind must hold, and the manifest
is written only if every file passes.
"""

import argparse
import hashlib
import os
import re
import sys


class Failed(Exception):
    pass


def text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def require(condition, message):
    if not condition:
        raise Failed(message)


# Signal pins of an abstract, supply pins left out
def lef_pins(path, level):
    content = text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", content, re.M | re.S)
    require(macro, f"no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
    require(size, "no SIZE")
    signal = 0
    supply = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
            supply += 1
        else:
            require(re.search(r"^\s*(RECT|POLYGON)\b", pin.group(2), re.M), f"pin {pin.group(1)} has no shape")
            signal += 1
    require(signal > 0, "no signal pins")
    require(re.search(r"^\s*OBS\s*$", body, re.M), "no OBS")
    return signal, f"{size.group(1)} x {size.group(2)} um, {signal} signal pins, {supply} supply pins"


def check_lef(path, level, tag):
    return lef_pins(path, level)[1]


def check_lib(path, level, tag):
    content = text(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', content, re.M)
    require(cells == [level], f"cells {cells}, expected only {level}")
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', content, re.M)
    require(pins, "no pins")
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", content, re.M))
    kinds = re.findall(r"^\s*timing_type\s*:\s*(\w+)", content, re.M)
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        require(kind in kinds, f"no {kind} arc")
    require(re.search(r"^\s*pin\s*\(\s*\"?clk\"?\s*\)", content, re.M), "no clk pin")
    return f"{len(pins)} pins, {arcs} timing arcs ({kinds.count('setup_rising')} setup, " \
        f"{kinds.count('rising_edge')} clock to output)"


def check_netlist(path, level, tag):
    content = text(path)
    modules = re.findall(r"^\s*module\s+(\S+)", content, re.M)
    require(level in modules, f"no module {level}")
    require(not re.search(r"^\s*FILLER\w*\s", content, re.M), "fill cells left in")
    instances = len(re.findall(r"^\s+(?!module\b)[A-Za-z_]\w*\s+\S+\s*\(", content, re.M))
    require(instances > 0, "no instances")
    bits = 0
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", content, re.M):
        width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
        bits += width * len(declaration.group(4).split(","))
    require(bits > 0, "no ports")
    return f"{instances} instances, {bits} port bits"


def check_spef(path, level, tag):
    nets = 0
    design = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN ") and design is None:
                design = line.split(None, 1)[1].strip().strip('"')
    require(design == level, f"design {design}, expected {level}")
    require(nets > 0, "no nets")
    return f"{nets} nets"


def check_sdc(path, level, tag):
    content = text(path)
    clocks = re.findall(r"^\s*create_clock\b.*-name\s+(\S+)", content, re.M)
    require(clocks, "no create_clock")
    delays = len(re.findall(r"^\s*set_(input|output)_delay\b", content, re.M))
    require(delays > 0, "no port delays")
    require(not re.search(r"^\s*source\s", content, re.M), "sources another file")
    generated = re.findall(r"^\s*create_generated_clock\b.*-name\s+(\S+)", content, re.M)
    return f"clocks {' '.join(clocks + generated)}, {delays} port delays"


def check_gds(path, level, tag):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    require(tops == [level], f"top cells {tops}, expected {level}")
    top = layout.cell(level)
    require(not top.bbox().empty(), "empty top cell")
    summary = f"{layout.cells()} cells"
    if level == "fre_top":
        for block, copies in (("fre_lane", 4), ("fre_combine", 1)):
            cell = layout.cell(block)
            require(cell is not None, f"no cell {block}")
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == block)
            require(placed == copies, f"{block} placed {placed} times, expected {copies}")
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            children = cell.child_cells()
            require(shapes > 0 and children > 0, f"{block} is empty ({shapes} shapes, {children} child cells)")
            summary += f", {block} x{copies} with {children} child cells"
    return summary


def check_report(path, level, tag):
    content = text(path)
    require(content.strip(), "empty")
    result = re.search(r"^result: (PASS|FAIL)\s*$", content, re.M)
    if result:
        return f"flat timing result {result.group(1)}"
    require(re.search(r"setup WNS", content) or re.search(r"registers mean", content), "no timing figures")
    return f"{len(content.splitlines())} lines"


CHECKS = {
    "gds": check_gds,
    "lef": check_lef,
    "liberty": check_lib,
    "netlist": check_netlist,
    "spef": check_spef,
    "sdc": check_sdc,
    "report": check_report,
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", options.commit):
        print(f"handoff: '{options.commit}' is no git commit")
        return 1

    views = []
    for view in options.views:
        fields = view.split(":")
        if len(fields) != 4 or fields[0] not in CHECKS:
            print(f"handoff: unreadable view '{view}'")
            return 1
        views.append(fields)

    base = os.path.dirname(os.path.abspath(options.output))
    rows = []
    failures = 0

    # signal pins of each level, on which its abstract, Liberty views and netlist must agree
    pins = {}
    for kind, level, tag, path in views:
        try:
            require(os.path.isfile(path), "missing")
            require(os.path.getsize(path) > 0, "empty")
            contents = CHECKS[kind](path, level, tag)
            if kind == "lef":
                pins.setdefault(level, {})["lef"] = lef_pins(path, level)[0]
            elif kind == "liberty":
                pins.setdefault(level, {})[f"liberty {tag}"] = int(contents.split()[0])
            elif kind == "netlist":
                pins.setdefault(level, {})["netlist"] = int(re.search(r"(\d+) port bits", contents).group(1))
        except Failed as error:
            print(f"handoff: {path}: {error}")
            failures += 1
            continue
        except Exception as error:
            print(f"handoff: {path}: could not be read ({type(error).__name__}: {error})")
            failures += 1
            continue
        rows.append([os.path.relpath(path, base), kind, level, tag, options.commit, sha256(path),
                     str(os.path.getsize(path)), contents])
        print(f"{rows[-1][0]:48s} {contents}")

    for level, counts in sorted(pins.items()):
        expected = counts.get("lef")
        for source, count in sorted(counts.items()):
            if expected is None or count == expected:
                continue
            print(f"handoff: {level}: {source} has {count} pins, the abstract {expected}")
            failures += 1

    if failures:
        print(f"handoff: {failures} views failed, no manifest written")
        return 1
    with open(options.output, "w", encoding="utf-8") as handle:
        handle.write("file\tview\tlevel\tcorner_or_mode\tcommit\tsha256\tbytes\tcontents\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} views, manifest {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
