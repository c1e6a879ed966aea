#!/usr/bin/env python3
"""Budget view of a partition for the top's layout.

Copies a partition's routed timing view and moves each data port's timing to
the edge of its budget, so that the top is laid out against the budgets and
not against what the partition happens to leave. Counted from the mean clock
arrival at the partition's registers (the latency report beside the view), an
input must arrive within the outside budget and hold until that mean, and an
output leaves at the end of the inside budget. The tables keep their shape,
so a slow edge at a pin still costs the top. Clock arcs stay as they are.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"budget_view: {message}")


def mean_latency(report, corner):
    with open(report) as file:
        text = file.read()
    found = re.search(rf"^\S+\s+{corner}\s+registers mean\s+([-0-9.]+) ps", text, re.M)
    if not found:
        fail(f"no register latency for corner {corner} in {report}")
    return float(found.group(1))


def shifted(lines, target):
    """Moves a table so that its first value equals target."""
    text = "".join(lines)
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text[text.index("values"):])
    if not numbers:
        fail(f"table without values: {text.strip()[:80]}")
    offset = target - float(numbers[0])

    def move(match):
        return "%.2f" % (float(match.group(0)) + offset)

    head, tail = text[:text.index("values")], text[text.index("values"):]
    tail = re.sub(r"(?<![\w.])-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", move, tail)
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

    mean = mean_latency(args.latency, args.corner)
    inside = args.period - args.outside
    targets = {
        ("input", "setup_rising"): inside - args.setup_uncertainty - mean,
        ("input", "hold_rising"): mean - args.hold_uncertainty,
        ("output", "rising_edge", "late"): mean + inside - args.setup_uncertainty,
    }

    with open(args.view) as file:
        lines = file.readlines()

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
                out.append(shifted(table, table_target))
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
                counts[key] += 1
                depth = line.count("{") - line.count("}")
                if depth == 0:
                    out.append(shifted(table, table_target))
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
              f"{mean:.1f} ps, outside {args.outside:g} ps of {args.period:g} ps. */\n")
    with open(args.output, "w") as file:
        file.write(header + text)
    print(f"{args.output}: {counts[('input', 'setup_rising')]} setup, {counts[('input', 'hold_rising')]} hold and "
          f"{counts[('output', 'rising_edge', 'late')]} output tables at the budget, latency {mean:.1f} ps")


if __name__ == "__main__":
    main()
