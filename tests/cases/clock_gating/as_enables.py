#!/usr/bin/env python3
import argparse
import re
import sys

FLOP_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def split_modules(text):
    preamble, modules, pending, current = [], [], [], None
    for line in text.split("\n"):
        if current is None:
            if line.startswith("attribute "):
                pending.append(line)
            elif line.startswith("module "):
                current = pending + [line]
                pending = []
            else:
                preamble.extend(pending + [line])
                pending = []
        else:
            current.append(line)
            if line == "end":
                modules.append(current)
                current = None
    return preamble, modules


def cells(lines):
    index = 0
    while index < len(lines):
        match = re.match(r"  cell (\S+) (\S+)$", lines[index])
        if match:
            end = index
            while lines[end] != "  end":
                end += 1
            yield index, end, match.group(1), match.group(2)
            index = end
        index += 1


def connections(lines, start, end):
    found = {}
    for line in lines[start:end]:
        match = re.match(r"    connect \\(\S+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def ports_of(module_lines):
    ports = {}
    for line in module_lines:
        match = re.match(r"  wire (?:width (\d+) )?(input|output|inout) \d+ \\(\S+)$", line)
        if match:
            ports[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return ports


def main():
    parser = argparse.ArgumentParser(
        description="Flops behind each vcap_clkgate take the gate's enable on the gate's input clock; "
                    "paired black boxes of the two copies share their outputs and have their inputs compared")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pair", action="append", default=[], help="black-box module shared by both copies")
    parser.add_argument("--copies", default="u_frozen,u_current")
    arguments = parser.parse_args()

    preamble, modules = split_modules(open(arguments.source).read())
    names = {re.search(r"^module \\(\S+)$", "\n".join(block), re.M).group(1): block for block in modules}
    tops = [name for name, block in names.items() if any(line.startswith("attribute \\top ") for line in block)]
    if len(tops) != 1:
        sys.exit("as_enables.py: expected one top module, found %s" % tops)
    lines = names[tops[0]]
    if not any(line.startswith("  cell \\vcap_clkgate ") for line in lines):
        print("no clock gate in either copy")
    wires, added, drop = [], [], set()

    # CLOCK GATES
    by_clock = {}
    for number, (start, end, kind, name) in enumerate([item for item in cells(lines) if item[2] == "\\vcap_clkgate"]):
        ports = connections(lines, start, end)
        if any(port not in ports for port in ("clk", "enable", "test_en", "gclk")):
            sys.exit("as_enables.py: %s lacks a port connection: %s" % (name, ports))
        opened = "\\gate_open_%d" % number
        wires.append("  wire %s" % opened)
        added += ["  cell $or $gate_open_%d" % number, "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  "    connect \\A %s" % ports["enable"], "    connect \\B %s" % ports["test_en"],
                  "    connect \\Y %s" % opened, "  end"]
        if ports["gclk"] in by_clock:
            sys.exit("as_enables.py: two gates drive %s" % ports["gclk"])
        by_clock[ports["gclk"]] = [ports["clk"], opened, name, 0]
        drop.update(range(start, end + 1))

    for start, end, kind, name in cells(lines):
        ports = connections(lines, start, end)
        if kind in FLOP_TYPES and ports.get("CLK") in by_clock:
            entry = by_clock[ports["CLK"]]
            lines[start] = "  cell %s %s" % (FLOP_TYPES[kind], name)
            for offset in range(start, end):
                if lines[offset].startswith("    connect \\CLK "):
                    lines[offset] = "    connect \\CLK %s\n    connect \\EN %s" % (entry[0], entry[1])
                elif lines[offset].startswith("    parameter \\CLK_POLARITY "):
                    lines[offset] += "\n    parameter \\EN_POLARITY 1'1"
            entry[3] += 1
        elif start not in drop and any(value in by_clock for value in ports.values()):
            sys.exit("as_enables.py: gated clock reaches %s %s, which is not a flop that can take an enable"
                     % (kind, name))

    # PAIRED BLACK BOXES
    frozen, current = arguments.copies.split(",")
    for box in arguments.pair:
        if box not in names:
            sys.exit("as_enables.py: no module %s" % box)
        box_ports = ports_of(names[box])
        found = {}
        for start, end, kind, name in cells(lines):
            if kind == "\\" + box:
                found[name] = (start, end, connections(lines, start, end))
        pairs = 0
        for name, (start, end, ports) in sorted(found.items()):
            if not name.startswith("\\%s." % frozen):
                continue
            twin = "\\%s.%s" % (current, name[len(frozen) + 2:])
            if twin not in found:
                sys.exit("as_enables.py: %s has no twin %s" % (name, twin))
            twin_ports = found[twin][2]
            tag = re.sub(r"[^A-Za-z0-9_]", "_", name[len(frozen) + 2:])
            width = 0
            frozen_inputs, current_inputs = [], []
            for port, (direction, size) in sorted(box_ports.items()):
                if port not in ports or port not in twin_ports:
                    sys.exit("as_enables.py: %s port %s is unconnected" % (name, port))
                if direction == "output":
                    shared = "\\shared_%s_%s" % (tag, port)
                    wires.append("  wire width %d %s" % (size, shared))
                    added += ["  connect %s %s" % (ports[port], shared), "  connect %s %s" % (twin_ports[port], shared)]
                else:
                    frozen_inputs.append(ports[port])
                    current_inputs.append(twin_ports[port])
                    width += size
            same = "\\inputs_equal_%s" % tag
            wires.append("  wire %s" % same)
            added += ["  cell $eq $inputs_equal_%s" % tag, "    parameter \\A_SIGNED 0",
                      "    parameter \\A_WIDTH %d" % width, "    parameter \\B_SIGNED 0",
                      "    parameter \\B_WIDTH %d" % width, "    parameter \\Y_WIDTH 1",
                      "    connect \\A { %s }" % " ".join(frozen_inputs),
                      "    connect \\B { %s }" % " ".join(current_inputs), "    connect \\Y %s" % same, "  end",
                      "  cell $assert $assert_inputs_equal_%s" % tag, "    connect \\A %s" % same,
                      "    connect \\EN \\started", "  end"]
            drop.update(range(start, end + 1))
            drop.update(range(found[twin][0], found[twin][1] + 1))
            pairs += 1
        print("%s: %d pairs share their outputs" % (box, pairs))
        if pairs == 0:
            sys.exit("as_enables.py: no pair of %s found" % box)

    for clock, (source, opened, name, count) in sorted(by_clock.items()):
        print("%s: %d flops take its enable" % (name, count))
        if count == 0:
            sys.exit("as_enables.py: %s drives no flop" % name)

    head = [index for index, line in enumerate(lines) if line.startswith("module ")][0]
    body = [line for index, line in enumerate(lines) if index not in drop]
    body = body[:head + 1] + wires + body[head + 1:-1] + added + [body[-1]]
    kept = [block for name, block in names.items() if name != tops[0] and name != "vcap_clkgate"
            and name not in arguments.pair]
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(preamble) + "\n")
        for block in kept + [body]:
            handle.write("\n".join(block) + "\n")


if __name__ == "__main__":
    main()
