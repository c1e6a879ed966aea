#!/usr/bin/env python3
"""Trace the scan chains of a level's netlist for the shift simulation."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
NEGATIVE_FLOP = re.compile(r"^SDFLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
# Repair also drives long scan wires at the top with the clock inverters.
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
REPORT_LINE = re.compile(r"^chain\s+(\d+):\s+(\d+) flops, .*first (\S+), last (\S+)\s*$")


class NetlistError(Exception):
    pass


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connections(body):
    """Pin connections of one instance: {pin: expression}."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        open_paren = body.find("(", start)
        if open_paren < 0:
            raise NetlistError("unparsed connection: " + body[start:start + 60])
        pin = body[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise NetlistError("unbalanced connection of pin " + pin)
        pins[pin] = body[open_paren + 1:index].strip()
        position = index + 1
    return pins


def expand_bus(expression):
    """Bits of a connection, most significant first; constants as None."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand_bus(part))
        return bits
    if re.match(r"^\d*'[bhd]", expression) or expression == "":
        return [None]
    return [identifier(expression)]


def read_module(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error))
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"no module {top} in {path}")
    ports = {}
    aliases = {}
    instances = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not declaration:
                raise NetlistError("unparsed declaration: " + statement[:80])
            for name in declaration.group(5).split(","):
                name = identifier(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    ports[name] = (keyword, [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)])
                else:
                    ports[name] = (keyword, [name])
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not assignment:
                raise NetlistError("unparsed assign: " + statement[:80])
            left = expand_bus(assignment.group(1))
            right = expand_bus(assignment.group(2))
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: " + statement[:80])
            for target, source in zip(left, right):
                if source is not None:
                    aliases.setdefault(source, []).append(target)
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError("unparsed statement: " + statement[:80])
        instances.append((instance.group(1), identifier(instance.group(2)), split_connections(instance.group(3))))
    return ports, aliases, instances


def bus_bits(pins, name):
    """{index: net} of a bus pin on an instance, from name[i] pins or one bus expression."""
    found = {}
    for pin, expression in pins.items():
        single = re.match(r"^" + re.escape(name) + r"\[(\d+)\]$", pin)
        if single:
            found[int(single.group(1))] = expand_bus(expression)[0]
    if name in pins:
        bits = expand_bus(pins[name])
        for position, net in enumerate(reversed(bits)):
            found[position] = net
    return found


# Each chain runs from scan_in[i] through SI pins, buffers, inverters and
# partition instances to scan_out[i]. Its length in shift cycles and its
# inversion go to the testbench, and a JSON table to the level above.
def trace(netlist, top, partitions):
    ports, aliases, instances = read_module(netlist, top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise NetlistError(f"{top} has no port {name}")

    loads = {}
    flops = 0
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell):
            flops += 1
            for pin in ("SI", "QN"):
                if pin not in pins:
                    raise NetlistError(f"scan flop {name} has no {pin} pin")
            loads.setdefault(expand_bus(pins["SI"])[0], []).append(("flop", name, expand_bus(pins["QN"])[0], 1))
        elif NEGATIVE_FLOP.match(cell):
            raise NetlistError(f"falling-edge scan flop {name}: its half-cycle shift is not modelled")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inverts = 1 if INVERTER.match(cell) else 0
            loads.setdefault(expand_bus(pins.get("A", ""))[0], []).append(
                ("gate", name, expand_bus(pins.get("Y", ""))[0], inverts))
        elif cell in partitions:
            table = partitions[cell]
            ins = bus_bits(pins, "scan_in")
            outs = bus_bits(pins, "scan_out")
            for index, chain in enumerate(table["chains"]):
                if index not in ins or index not in outs:
                    raise NetlistError(f"partition {name} has scan_in or scan_out[{index}] open")
                loads.setdefault(ins[index], []).append(
                    ("partition", f"{name}/scan_in[{index}]", outs[index], chain["length"], chain["inverts"], chain["flops"]))
    out_ports = {bit: index for index, bit in enumerate(ports["scan_out"][1])}

    def next_elements(net, inverts, seen):
        """Chain elements and scan_out ports behind one net, through buffers and inverters."""
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        names = [net] + aliases.get(net, [])
        for alias in names:
            if alias in out_ports:
                found.append(("port", out_ports[alias], inverts))
            for load in loads.get(alias, []):
                if load[0] == "gate":
                    found.extend(next_elements(load[2], inverts ^ load[3], seen))
                else:
                    found.append(load + (inverts,))
        return found

    chains = []
    for index, start in enumerate(ports["scan_in"][1]):
        net = start
        inverts = 0
        length = 0
        flops_in_chain = 0
        own = 0
        first = None
        last = None
        visited = set()
        while True:
            found = next_elements(net, 0, set())
            if len(found) != 1:
                where = last or start
                raise NetlistError(f"chain {index}: {len(found)} scan paths leave {where} ({found[:4]})")
            element = found[0]
            if element[0] == "port":
                if element[1] != index:
                    raise NetlistError(f"chain {index} ends at scan_out[{element[1]}]")
                inverts ^= element[2]
                break
            if element[1] in visited:
                raise NetlistError(f"chain {index} loops at {element[1]}")
            visited.add(element[1])
            if element[0] == "flop":
                _, name, net, flop_inverts, link_inverts = element
                inverts ^= link_inverts ^ flop_inverts
                length += 1
                flops_in_chain += 1
                own += 1
                first = first or name
                last = name
            else:
                _, name, net, part_length, part_inverts, part_flops, link_inverts = element
                inverts ^= link_inverts ^ part_inverts
                length += part_length
                flops_in_chain += part_flops
                first = first or name
                last = name
        if length == 0:
            raise NetlistError(f"chain {index} has no flops")
        chains.append({"length": length, "inverts": inverts, "flops": flops_in_chain, "own": own,
                       "first": first, "last": last})

    chained = sum(chain["own"] for chain in chains)
    if chained != flops:
        raise NetlistError(f"{flops - chained} of {flops} scan flops are on no chain")

    inputs = []
    for name, (direction, _) in sorted(ports.items()):
        if direction == "input" and name not in ("clk", "scan_en", "test_mode", "scan_in"):
            inputs.append(name)
    return {"top": top, "chains": chains, "scan_flops": flops, "inputs": inputs}


def compare_report(table, report):
    """The flow's own list: same count and same first and last flop per chain."""
    problems = []
    try:
        with open(report) as handle:
            lines = [line for line in handle if line.strip()]
    except OSError as error:
        return [str(error)]
    listed = {}
    for line in lines:
        match = REPORT_LINE.match(line.strip())
        if not match:
            problems.append("unparsed report line: " + line.strip())
            continue
        listed[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""), match.group(4).replace("\\", ""))
    if not listed:
        problems.append(f"no chains in {report}")
    for index in listed:
        if index >= len(table["chains"]):
            problems.append(f"report lists chain {index}, the netlist has {len(table['chains'])}")
    for index, chain in enumerate(table["chains"]):
        if index not in listed:
            # Chains through a partition are listed in the partition's report.
            if chain["own"] == chain["flops"]:
                problems.append(f"chain {index} is not in the report")
            continue
        count, first, last = listed[index]
        if count != chain["own"] or first != chain["first"] or last != chain["last"]:
            problems.append(f"chain {index}: report {count} flops {first} .. {last}, "
                            f"netlist {chain['own']} flops {chain['first']} .. {chain['last']}")
    return problems


def write_include(table, path):
    chains = table["chains"]
    ties = "".join(f",\n    .{name}('0)" for name in table["inputs"])
    with open(path, "w") as handle:
        handle.write(f"// Generated by tb/scan/scan_chains.py from the netlist of {table['top']}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(c["inverts"]) for c in chains) + "};\n")
        handle.write(f"`define SCAN_DUT {table['top']} dut ( \\\n")
        body = ("    .clk(clk),\n    .scan_en(scan_en),\n    .test_mode(test_mode),\n"
                "    .scan_in(scan_in),\n    .scan_out(scan_out)" + ties + ");")
        handle.write(" \\\n".join(body.split("\n")) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="the flow's scan_chains.txt of this level")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=JSON",
                        help="chain table of a partition instantiated in this level")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--json", required=True, help="chain table for the level above")
    arguments = parser.parse_args()

    try:
        partitions = {}
        for item in arguments.partition:
            module, _, path = item.partition("=")
            with open(path) as handle:
                partitions[module] = json.load(handle)
        table = trace(arguments.netlist, arguments.top, partitions)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    failed = False
    if arguments.report:
        for problem in compare_report(table, arguments.report):
            print(f"scan_chains: {problem}", file=sys.stderr)
            failed = True

    for index, chain in enumerate(table["chains"]):
        print(f"chain {index:2d}: {chain['length']:4d} cycles, {chain['flops']:4d} flops, "
              f"{'inverting' if chain['inverts'] else 'true'}")
    write_include(table, arguments.include)
    with open(arguments.json, "w") as handle:
        json.dump(table, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
