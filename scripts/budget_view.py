#!/usr/bin/env python3
"""Budget view of a partition for the top's layout.

Copies a partition's routed timing view and moves each data port's timing to
the edge of its budget, so that the top is laid out against the budgets and
not against what the partition happens to leave. Counted from the mean clock
arrival at the partition's registers (the latency report beside the view), an
input must arrive within the outside budget and hold until that mean, and an
output leaves at the end of the inside budget. The report takes that mean at
the design slew of the clock port, so each table meets its target at that
slew of the clock pin; the view's tables run over the clock pin's transition
and already carry the rest. The tables keep their shape, so a slow edge at a
pin still costs the top. Clock arcs stay as they are.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"budget_view: {message}")


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# the axis of a table that runs over the clock pin's transition, by kind of table
CLOCK_AXES = {"constraint": "related_pin_transition", "delay": "input_net_transition"}


def mean_latency(report, corner):
    """Mean register latency at a corner and the clock-port slew it was taken at."""
    with open(report) as file:
        text = file.read()
    found = re.search(rf"^\S+\s+{corner}\s+registers mean\s+([-0-9.]+) ps.*$", text, re.M)
    if not found:
        fail(f"no register latency for corner {corner} in {report}")
    slew = re.search(r"clock-port slew\s+([-0-9.]+) ps", found.group(0))
    if not slew:
        fail(f"the latency of corner {corner} in {report} names no clock-port slew")
    return float(found.group(1)), float(slew.group(1))


def templates(lines):
    """Variables and indices of each table template, by name."""
    found = {}
    name = None
    for line in lines:
        start = re.match(r"\s*lu_table_template\((\w+)\)\s*{", line)
        if start:
            name = start.group(1)
            found[name] = {"variables": [], "indices": []}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_\d\s*:\s*(\w+)\s*;", line)
        if variable:
            found[name]["variables"].append(variable.group(1))
        index = re.match(r'\s*index_\d\s*\(\s*"([^"]*)"\s*\)', line)
        if index:
            found[name]["indices"].append([float(value) for value in index.group(1).split(",")])
        if "}" in line:
            name = None
    return found


def interpolated(indices, values, point):
    """Linear value at point along one axis, as the timer reads a table."""
    if not indices[0] <= point <= indices[-1]:
        fail(f"clock-port slew {point:g} ps outside the table's index {indices[0]:g} to {indices[-1]:g}")
    for low, high, below, above in zip(indices, indices[1:], values, values[1:]):
        if low <= point <= high:
            return below + (above - below) * (point - low) / (high - low) if high > low else below
    return values[-1]


def anchor_value(text, kind, table_templates, slew):
    """The table's value at the clock-port slew, its other axis at the first index."""
    body = text[text.index("values"):]
    rows = [[float(number) for number in re.findall(NUMBER, row)] for row in re.findall(r'"([^"]*)"', body)]
    if not rows or not rows[0]:
        fail(f"table without values: {text.strip()[:80]}")
    name = re.match(r"\s*\w+\s*\(\s*(\w+)\s*\)", text).group(1)
    if name == "scalar":
        return rows[0][0]
    if name not in table_templates:
        fail(f"table with the unknown template {name}")
    template = table_templates[name]
    if CLOCK_AXES[kind] not in template["variables"]:
        return rows[0][0]
    axis = template["variables"].index(CLOCK_AXES[kind])
    if axis == 0 and len(rows) == 1:
        line = rows[0]
    elif axis == 0:
        line = [row[0] for row in rows]
    else:
        line = rows[0]
    if len(line) != len(template["indices"][axis]):
        fail(f"table of {len(line)} values along a template index of {len(template['indices'][axis])}: {text.strip()[:80]}")
    return interpolated(template["indices"][axis], line, slew)


def shifted(lines, target, kind, table_templates, slew):
    """Moves a table so that its value at the clock-port slew equals target."""
    text = "".join(lines)
    offset = target - anchor_value(text, kind, table_templates, slew)

    def move(match):
        return "%.2f" % (float(match.group(0)) + offset)

    head, tail = text[:text.index("values")], text[text.index("values"):]
    tail = re.sub(rf"(?<![\w.]){NUMBER}", move, tail)
    return head + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--outside", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    mean, slew = mean_latency(args.latency, args.corner)
    inside = args.period - args.outside
    targets = {
        ("input", "setup_rising"): inside - args.setup_uncertainty - mean,
        ("input", "hold_rising"): mean - args.hold_uncertainty,
        ("output", "rising_edge", "late"): mean + inside - args.setup_uncertainty,
    }

    with open(args.view) as file:
        lines = file.readlines()
    table_templates = templates(lines)

    out = []
    counts = {key: 0 for key in targets}
    pin = direction = None
    timing = None
    table = None
    depth = 0
    for line in lines:
        if table is not None:
            table.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                out.append(shifted(table, table_target, table_kind, table_templates, slew))
                table = None
            continue

        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*{', line)
        if found:
            pin, direction = found.group(1), None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and pin is not None:
            direction = found.group(1)
        if re.match(r"\s*timing\(\)\s*{", line):
            timing = {"related": None, "type": None, "early": False}
        if timing is not None:
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if found:
                timing["related"] = found.group(1)
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                timing["type"] = found.group(1)
            if re.match(r"\s*sdf_cond\s*:", line):
                timing["early"] = True

        found = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(", line)
        if found and timing is not None and timing["related"] == args.clock and pin != args.clock:
            key = (direction, timing["type"])
            if timing["type"] == "rising_edge":
                key = None if timing["early"] else (direction, "rising_edge", "late")
            if key in targets:
                table = [line]
                table_target = targets[key]
                table_kind = "delay" if found.group(1).startswith("cell_") else "constraint"
                counts[key] += 1
                depth = line.count("{") - line.count("}")
                if depth == 0:
                    out.append(shifted(table, table_target, table_kind, table_templates, slew))
                    table = None
                continue
        out.append(line)

    if table is not None:
        fail("a table runs past the end of the view")
    for key, count in counts.items():
        if count == 0:
            fail(f"no {' '.join(key)} table in {args.view}")
    text = "".join(out)
    name = re.search(r"^library\s*\((\S+)\)", text, re.M)
    if not name:
        fail(f"no library name in {args.view}")
    header = (f"/* Budget view written by scripts/budget_view.py from {args.view}: register latency "
              f"{mean:.1f} ps at a clock-port slew of {slew:g} ps, outside {args.outside:g} ps of {args.period:g} ps. */\n")
    with open(args.output, "w") as file:
        file.write(header + text)
    print(f"{args.output}: {counts[('input', 'setup_rising')]} setup, {counts[('input', 'hold_rising')]} hold and "
          f"{counts[('output', 'rising_edge', 'late')]} output tables at the budget, latency {mean:.1f} ps "
          f"at {slew:g} ps")


if __name__ == "__main__":
    main()
