#!/usr/bin/env python3
"""Aims of the power and area recovery at fre_top, read from a build's reports."""

import argparse
import json
import math
import os
import re
import sys

LEVELS = ("fre_lane", "fre_combine", "fre_top")
TOP = "fre_top"
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

SECTIONS = {
    "hold_buffers": "Hold buffers, share of standard-cell area ({targets}, make targets-top)",
    "signoff_hold": "Sign-off hold slack at FF (checks.slack figures hold_slack_<mode>_FF_ns, "
                    "signoff/<level>/report.json)",
    "port_skew": "Port skew at the top's clk_core port registers (checks.clocks items "
                 "port_skew/func/<corner>/clk_core, signoff/fre_top/report.json)",
    "flat": "Flat timing (flat/<corner>_<mode>/summary.txt)",
    "io_reference": "I/O reference, arrival at the reference register (flat/<corner>_<mode>/summary.txt)",
    "top": "The top, before and after (checks.placement and checks.power figures of signoff/<level>/report.json, "
           "the top's own power taken as the whole less every partition copy)",
}

# Each aim: key, section, text, unit, rule and bound. Under, at most and at
# least take a fixed bound, inside a margin under the limit that the report
# prints, no rise and within compare with the baseline, and a figure is only
# reported.
AIMS = [
    ("hold_share_top", "hold_buffers", "fre_top, its own cells", "%", "under", 10.0),
    ("hold_share_lane", "hold_buffers", "fre_lane", "%", "no rise", None),
    ("hold_share_combine", "hold_buffers", "fre_combine", "%", "no rise", None),
    ("hold_share_flat", "hold_buffers", "whole design, every copy", "%", "figure", None),
]
for level in LEVELS:
    for mode in ("func", "shift"):
        AIMS.append((f"signoff_hold_{level}_{mode}", "signoff_hold", f"{level}, {mode}", "ps", "at least", 5.0))
for corner in ("SS", "FF"):
    AIMS.append((f"port_skew_{corner}", "port_skew", f"func at {corner}", "ps", "at most", 40.0))
AIMS += [
    ("flat_hold_func", "flat", "hold WNS, fast func", "ps", "at least", 5.0),
    ("flat_hold_shift", "flat", "hold WNS, fast shift", "ps", "at least", 5.0),
    ("flat_skew_func", "flat", "skew across the hierarchy, fast func", "ps", "at most", 90.0),
    ("flat_skew_shift", "flat", "skew across the hierarchy, fast shift", "ps", "figure", None),
    ("flat_insertion_clk_core", "flat", "clk_core insertion, slow func", "ps", "inside", 10.0),
    ("flat_insertion_clk_ctrl", "flat", "clk_ctrl insertion, slow func", "ps", "inside", 10.0),
]
for clock, mode in (("clk_core", "func"), ("clk_ctrl", "func"), ("clk_shift", "shift")):
    for corner, short in CORNERS:
        AIMS.append((f"io_reference_{clock}_{short}", "io_reference", f"{clock} at {short} ({mode})", "ps",
                     "within", 10.0))
AIMS += [
    ("top_power", "top", "top's own power on the workload", "mW", "figure", None),
    ("engine_power", "top", "whole engine's power on the workload", "mW", "figure", None),
    ("top_cells", "top", "top's own standard cells", "cells", "figure", None),
    ("top_cell_area", "top", "top's own standard-cell area", "um2", "figure", None),
]

# release 1.3, run 016
RELEASE = {
    "hold_share_top": 19.23, "hold_share_lane": 4.52, "hold_share_combine": 4.13, "hold_share_flat": 7.09,
    "signoff_hold_fre_lane_func": 12.758, "signoff_hold_fre_lane_shift": 12.758,
    "signoff_hold_fre_combine_func": 12.998, "signoff_hold_fre_combine_shift": 12.998,
    "signoff_hold_fre_top_func": 12.896, "signoff_hold_fre_top_shift": 2.188,
    "port_skew_SS": 38.35, "port_skew_FF": 41.243,
    "flat_hold_func": 13.3, "flat_hold_shift": 2.8, "flat_skew_func": 91.1, "flat_skew_shift": 277.8,
    "flat_insertion_clk_core": 561.5, "flat_insertion_clk_ctrl": 580.0,
    "io_reference_clk_core_SS": 481.5, "io_reference_clk_core_TT": 381.0, "io_reference_clk_core_FF": 328.3,
    "io_reference_clk_ctrl_SS": 478.0, "io_reference_clk_ctrl_TT": 363.6, "io_reference_clk_ctrl_FF": 302.2,
    "io_reference_clk_shift_SS": 483.0, "io_reference_clk_shift_TT": 381.1, "io_reference_clk_shift_FF": 327.5,
    "top_power": 5.2408, "engine_power": 287.4803, "top_cells": 26543, "top_cell_area": 3655.5705,
}

DIGITS = {"%": 2, "ps": 1, "mW": 2, "cells": 0, "um2": 1}


class InputError(Exception):
    pass


def read_file(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{what}: {error}")


def number(text):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise InputError(f"not a number: {text}")


# Lines are picked by their first words (a pattern); a picked line that does
# not match the whole pattern is an unparsed line, not a missing one.
def line_match(text, path, head, pattern):
    lines = [line for line in text.splitlines() if re.match(head, line)]
    if not lines:
        raise InputError(f"{path}: no line \"{head}...\"")
    if len(lines) > 1:
        raise InputError(f"{path}: {len(lines)} lines \"{head}...\", expected one")
    match = re.match(pattern, lines[0])
    if not match:
        raise InputError(f"{path}: unparsed line: {lines[0]}")
    return match


# hold-buffer shares, kept from make targets-top
def read_targets(path):
    text = read_file(path, "hold-buffer targets")
    failed = [line for line in text.splitlines() if line.startswith("FAIL  input:")]
    if failed:
        raise InputError(f"{path}: the target check could not read its input: {failed[0]}")
    if not re.search(rf"^{TOP}: \S+, ", text, re.M):
        last = text.strip().splitlines()[-1] if text.strip() else "nothing"
        raise InputError(f"{path}: no output of the target check of {TOP}, its last line: {last}")
    first = line_match(text, path, rf"{TOP}: \S+, ", rf"^{TOP}: (\S+), (\d+) standard cells of ")
    values = {}
    flat = line_match(text, path, rf"note  {TOP} whole-design hold buffers: ",
                      r"^note  \S+ whole-design hold buffers: [\d.]+ of [\d.]+ um2 .*, ([\d.]+)% \(a figure")
    values["hold_share_flat"] = number(flat.group(1))
    head = re.search(r"^\s+level\s+copies\s+hold buffers\s+hold um2\s+cell um2\s+own share\s+of the flat$",
                     text, re.M)
    if not head:
        raise InputError(f"{path}: no table of levels (level, copies, hold buffers ...)")
    shares, copies = {}, {}
    for line in text[head.end():].splitlines()[1:]:
        if not re.match(r"^\s+fre_\w+\s+\d", line):
            break
        row = re.match(r"^\s+(fre_\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+([\d.]+)%$", line)
        if not row:
            raise InputError(f"{path}: unparsed line: {line}")
        shares[row.group(1)] = number(row.group(6))
        copies[row.group(1)] = int(row.group(2))
    for level, key in ((TOP, "hold_share_top"), ("fre_lane", "hold_share_lane"),
                       ("fre_combine", "hold_share_combine")):
        if level not in shares:
            raise InputError(f"{path}: no row of {level} in the table of levels")
        values[key] = shares[level]
    return values, copies, first.group(1)


def read_report(reports, level):
    path = os.path.join(reports, "signoff", level, "report.json")
    try:
        report = json.loads(read_file(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path}: no checks section")
    if report.get("top") != level:
        raise InputError(f"{path}: a report of {report.get('top')}, not of {level}")
    return path, report


def check_group(path, report, name):
    group = report["checks"].get(name)
    if not isinstance(group, dict) or not isinstance(group.get("figures"), dict) \
            or not isinstance(group.get("items"), list):
        raise InputError(f"{path}: no check group {name} with figures and items")
    return group


def figure(path, report, group_name, name):
    group = check_group(path, report, group_name)
    entry = group["figures"].get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise InputError(f"{path}: no figure {name} in check group {group_name} "
                         f"(status {group.get('status')})")
    return float(value)


def item_text(path, report, group_name, name):
    group = check_group(path, report, group_name)
    texts = [item.get("text") for item in group["items"] if isinstance(item, dict) and item.get("name") == name]
    if len(texts) != 1 or not isinstance(texts[0], str):
        raise InputError(f"{path}: no single item {name} in check group {group_name}")
    return texts[0]


def read_signoff(reports, copies):
    values, partitions = {}, 0.0
    for level in LEVELS:
        path, report = read_report(reports, level)
        for mode in ("func", "shift"):
            values[f"signoff_hold_{level}_{mode}"] = 1000 * figure(path, report, "slack",
                                                                   f"hold_slack_{mode}_FF_ns")
        if level != TOP:
            partitions += copies[level] * figure(path, report, "power", "power_mw")

    path, report = read_report(reports, TOP)
    for corner in ("SS", "FF"):
        name = f"port_skew/func/{corner}/clk_core"
        text = item_text(path, report, "clocks", name)
        match = re.match(r"^(-?[\d.]+) ns \(at most [\d.]+\)", text)
        if not match:
            raise InputError(f"{path}: unparsed item {name}: {text}")
        values[f"port_skew_{corner}"] = 1000 * number(match.group(1))

    # The top's power counts every partition copy with the power of that
    # partition's own run, so the top's own power is what is left.
    engine = figure(path, report, "power", "power_mw")
    values["engine_power"] = engine
    values["top_power"] = engine - partitions
    values["top_cells"] = figure(path, report, "placement", "placed_cells")
    values["top_cell_area"] = figure(path, report, "placement", "cell_area_um2")
    return values


def read_summary(reports, corner, mode):
    path = os.path.join(reports, "flat", f"{corner}_{mode}", "summary.txt")
    text = read_file(path, "flat timing summary")
    line_match(text, path, "Flat timing of ", rf"^Flat timing of {TOP} at the {corner} corner in mode {mode}$")
    return path, text


def read_flat(reports):
    values, bounds = {}, {}
    for mode in ("func", "shift"):
        path, text = read_summary(reports, "fast", mode)
        hold = line_match(text, path, "setup WNS ",
                          r"^setup WNS -?[\d.]+ ps, TNS -?[\d.]+ ps; hold WNS (-?[\d.]+) ps, TNS -?[\d.]+ ps$")
        values[f"flat_hold_{mode}"] = number(hold.group(1))
        skew = line_match(text, path, "skew across the hierarchy ",
                          r"^skew across the hierarchy (-?[\d.]+) ps \(")
        values[f"flat_skew_{mode}"] = number(skew.group(1))

    # The insertion aim sits 10 ps inside the limit that the summary prints.
    path, text = read_summary(reports, "slow", "func")
    for clock in ("clk_core", "clk_ctrl"):
        insertion = line_match(text, path, f"{clock}: ",
                               rf"^{clock}: \d+ sinks, .*, insertion (-?[\d.]+) ps \(latest late\), limit ([\d.]+)$")
        values[f"flat_insertion_{clock}"] = number(insertion.group(1))
        bounds[f"flat_insertion_{clock}"] = number(insertion.group(2))

    for corner, short in CORNERS:
        for clock, mode in (("clk_core", "func"), ("clk_ctrl", "func"), ("clk_shift", "shift")):
            path, text = read_summary(reports, corner, mode)
            reference = line_match(text, path, f"{clock} I/O reference at ",
                                   rf"^{clock} I/O reference at {corner}: \S+ at (-?[\d.]+) ps; mean over ")
            values[f"io_reference_{clock}_{short}"] = number(reference.group(1))
    return values, bounds


def read_baseline(path):
    text = read_file(path, "baseline")
    values = {}
    keys = {aim[0] for aim in AIMS}
    for index, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\w+)\s+(-?[\d.]+(?:[eE][-+]?\d+)?)$", line.strip())
        if not match:
            raise InputError(f"{path}:{index}: unparsed line: {line}")
        if match.group(1) not in keys:
            raise InputError(f"{path}:{index}: unknown aim {match.group(1)}")
        if match.group(1) in values:
            raise InputError(f"{path}:{index}: {match.group(1)} given twice")
        values[match.group(1)] = float(match.group(2))
    missing = sorted(keys - set(values))
    if missing:
        raise InputError(f"{path}: no baseline for {', '.join(missing)}")
    return values


def write_baseline(path, values, reports, note):
    lines = [f"# generated by make aims-baseline (scripts/aims.py) from the reports in {reports}"]
    lines += [f"# {line}" for line in note]
    lines += ["# aim and figure, in the unit of its row of the aims table (%, ps, mW, cells, um2)"]
    lines += [f"{key} {values[key]:.7g}" for key, *_ in AIMS]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def show(value, unit):
    if unit == "cells":
        return f"{value:,.0f}"
    if unit == "um2":
        return f"{value:,.{DIGITS[unit]}f} um2"
    return f"{value:.{DIGITS[unit]}f} {unit}"


def judge(rule, bound, unit, value, baseline):
    if rule == "figure":
        return "-", None
    if rule == "under":
        return f"under {bound:g} {unit}", value < bound
    if rule == "at least":
        return f"at least {bound:g} {unit}", value >= bound
    if rule == "at most":
        return f"at most {bound:g} {unit}", value <= bound
    if rule == "no rise":
        return "at most baseline", value <= baseline
    if rule == "within":
        return f"baseline +-{bound:g} {unit}", abs(value - baseline) <= bound
    raise ValueError(rule)


def table(values, bounds, baseline, reports, targets_source, baseline_path):
    widths = (40, 17, 12, 12, 12, 7)

    def row(*cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rows = [f"Aims of the power and area recovery at {TOP}, from the reports in {reports}",
            f"baseline: {baseline_path}; release 1.3: run 016", "",
            row("aim", "limit", "baseline", "release 1.3", "this build", "verdict")]
    section = None
    judged, missed = 0, []
    for key, group, text, unit, rule, bound in AIMS:
        if group != section:
            section = group
            rows += ["", SECTIONS[group].format(targets=targets_source)]
        if rule == "inside":
            rule, bound = "at most", bounds[key] - bound
        limit, met = judge(rule, bound, unit, values[key], baseline[key])
        verdict = "figure" if met is None else "MET" if met else "MISSED"
        judged += met is not None
        if met is False:
            missed.append(key)
        rows.append(row(f"  {text}", limit, show(baseline[key], unit), show(RELEASE[key], unit),
                        show(values[key], unit), verdict))
    rows += ["", f"{judged - len(missed)} of {judged} aims met" + (f", missed: {', '.join(missed)}" if missed else "")]
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True,
                        help="build folder holding signoff/<level>/report.json and flat/<corner>_<mode>/summary.txt")
    parser.add_argument("--targets", help="kept output of make targets-top; default: REPORTS/aims/targets_top.txt")
    parser.add_argument("--baseline", help="baseline figures, one aim a line")
    parser.add_argument("--output", help="the aims table, written only when every report was read")
    parser.add_argument("--write-baseline", metavar="FILE", help="write the figures of REPORTS as a baseline")
    parser.add_argument("--note", action="append", default=[], help="a line on where the baseline's reports came from")
    arguments = parser.parse_args()
    targets = arguments.targets or os.path.join(arguments.reports, "aims", "targets_top.txt")

    try:
        if not arguments.baseline and not arguments.write_baseline:
            raise InputError("give --baseline or --write-baseline")
        if not os.path.isdir(arguments.reports):
            raise InputError(f"no folder {arguments.reports}")
        values, copies, layout = read_targets(targets)
        values.update(read_signoff(arguments.reports, copies))
        flat, bounds = read_flat(arguments.reports)
        values.update(flat)
        if arguments.write_baseline:
            write_baseline(arguments.write_baseline, values, arguments.reports, arguments.note)
            print(f"aims: baseline of {len(values)} figures written to {arguments.write_baseline}")
            return 0
        baseline = read_baseline(arguments.baseline)
    except InputError as error:
        if arguments.output and os.path.exists(arguments.output):
            os.remove(arguments.output)
        print(f"aims: FAIL, {error}")
        return 1

    text = table(values, bounds, baseline, arguments.reports, f"{targets} on {layout}", arguments.baseline)
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
