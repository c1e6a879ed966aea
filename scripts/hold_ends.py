#!/usr/bin/env python3
"""Shared clock path and derate paid at the worst hold ends of a timing report.

Reads a min-delay report with full clock paths (report_checks -path_delay min
-format full_clock_expanded) and prints, for each path, where the launch and
the capture clock paths part, how much of the clock path they share, and how
much of the slack the 5% derate takes on the parts they don't share and on
the data path. The derate is read back from each increment, so an SRAM's own
10% counts as 5% here; the report says so.
"""

import argparse
import re
import sys

EARLY = 0.95
LATE = 1.05
POINT = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
CRPR = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism")


def fail(message):
    sys.exit(f"hold_ends: {message}")


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = [block for block in blocks if block.startswith("Startpoint: ")]
    if not found:
        fail("no path in the report")
    return found


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    if "Path Type: min" not in block:
        fail(f"path to {end} is not a min-delay path")
    halves = block.split("data arrival time", 1)
    if len(halves) != 2:
        fail(f"path to {end}: no data arrival line")
    launch, capture = [], []
    for line in halves[0].splitlines():
        match = POINT.match(line)
        if match:
            launch.append((match.group(3), float(match.group(1)), float(match.group(2))))
    for line in halves[1].splitlines():
        if "data required time" in line:
            break
        match = POINT.match(line)
        if match:
            capture.append((match.group(3), float(match.group(1)), float(match.group(2))))
    crpr = 0.0
    slack = None
    for line in halves[1].splitlines():
        match = CRPR.match(line)
        if match:
            crpr = -float(match.group(1))
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        fail(f"path to {end}: no slack line")

    # The launch clock path ends at the first register clock pin, the start.
    clock_end = None
    for index, (pin, _, _) in enumerate(launch):
        if pin.startswith(start + "/"):
            clock_end = index
            break
    if clock_end is None:
        launch_clock, data = [], launch
    else:
        launch_clock, data = launch[:clock_end + 1], launch[clock_end + 1:]

    capture_pins = [pin for pin, _, _ in capture]
    common = None
    for index, (pin, _, _) in enumerate(launch_clock):
        if index < len(capture_pins) and capture_pins[index] == pin:
            common = index
        else:
            break
    shared = launch_clock[common][2] if common is not None else 0.0
    common_pin = launch_clock[common][0] if common is not None else "-"
    unshared_launch = launch_clock[common + 1:] if common is not None else launch_clock
    unshared_capture = capture[common + 1:] if common is not None else capture
    derate_clock = sum(delay * (1 - EARLY) / EARLY for _, delay, _ in unshared_launch if delay > 0) + \
        sum(delay * (LATE - 1) / LATE for _, delay, _ in unshared_capture if delay > 0)
    derate_data = sum(delay * (1 - EARLY) / EARLY for _, delay, _ in data if delay > 0)
    return {
        "start": start, "end": end, "slack": slack, "common": common_pin, "shared": shared,
        "launch": launch_clock[-1][2] if launch_clock else 0.0,
        "capture": capture[-1][2] if capture else 0.0,
        "crpr": crpr, "derate_clock": derate_clock, "derate_data": derate_data,
        "data": data[-1][2] - (launch_clock[-1][2] if launch_clock else 0.0) if data else 0.0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.report) as handle:
        text = handle.read()
    rows = [parse(block) for block in paths(text)]
    with open(args.output, "w") as out:
        out.write(f"{args.title}: the {len(rows)} worst hold ends, one path each, times in ps\n")
        out.write("derate paid: 5% of each increment on the launch clock path and the data path (early) and on the "
                  "capture clock path (late), below the common pin\n\n")
        out.write(f"{'slack':>7} {'shared':>7} {'launch':>7} {'capture':>7} {'data':>6} {'credit':>6} "
                  f"{'clock':>6} {'data':>5}  common pin / start / end\n")
        out.write(f"{'':>7} {'':>7} {'':>7} {'':>7} {'':>6} {'':>6} {'derate paid':>12}\n")
        for row in rows:
            out.write(f"{row['slack']:7.1f} {row['shared']:7.1f} {row['launch']:7.1f} {row['capture']:7.1f} "
                      f"{row['data']:6.1f} {row['crpr']:6.1f} {row['derate_clock']:6.1f} {row['derate_data']:5.1f}"
                      f"  {row['common']}\n{'':>62}{row['start']}\n{'':>62}{row['end']}\n")
        count = len(rows)
        out.write(f"\nmean over {count} ends: shared {sum(r['shared'] for r in rows) / count:.1f} ps, "
                  f"clock derate paid {sum(r['derate_clock'] for r in rows) / count:.1f} ps, "
                  f"data derate paid {sum(r['derate_data'] for r in rows) / count:.1f} ps\n")


if __name__ == "__main__":
    main()
