#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

CHAINS = 9
PERIOD_NS = 40
Q_DELAY_NS = 0.1                 # on every storage output, so no flop sees a neighbour's new value on the same edge
SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1, "mbist_en": 0}
CLOCKS = ["core_clk", "pclk"]
SPARE_FLOP = re.compile(r"spare_\w+_flop_\d+$")   # clock tied low, on no chain

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(.*?);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])]
    return [net_name(text)]


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if module is None:
            raise RuntimeError("%s holds no module" % path)
        self.top = module.group(1)
        body = module.group(3)
        self.ports = {}
        for kind, width, names in DECLARATION.findall(body):
            if kind == "wire":
                continue
            bits = None
            if width:
                msb, lsb = map(int, re.findall(r"\d+", width))
                bits = (msb, lsb)
            for name in re.findall(r"\\\S+|\w+", names):
                self.ports[net_name(name)] = (kind, bits)
        self.instances = []
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            connections = {pin: split_concatenation(value) for pin, value in PIN.findall(pins)}
            self.instances.append((cell, net_name(name), connections))
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.union(net_name(left), net_name(right))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def trace_chains(netlist, cells):
    """Each chain's flops from scan_in[i], following scan inputs through buffers."""
    loads = {}
    for index, (cell, name, connections) in enumerate(netlist.instances):
        model = cells.get(cell)
        if model is None:
            continue
        for pin, nets in connections.items():
            if model["pins"].get(pin, {}).get("direction") == "input" and len(nets) == 1:
                loads.setdefault(netlist.find(nets[0]), []).append((index, pin))

    def scan_loads(net):
        found = []
        pending = [netlist.find(net)]
        while pending:
            current = pending.pop()
            for index, pin in loads.get(current, []):
                cell, name, connections = netlist.instances[index]
                passing = liberty.is_buffer(cells[cell])
                if passing is not None and not passing[1]:
                    output = [pin for pin, body in cells[cell]["pins"].items() if body.get("direction") == "output"]
                    if output[0] in connections:
                        pending.append(netlist.find(connections[output[0]][0]))
                elif pin == "SCD":
                    found.append(index)
        return found

    chains = []
    for chain in range(CHAINS):
        order = []
        seen = set()
        net = "scan_in[%d]" % chain
        while True:
            found = scan_loads(net)
            if len(found) > 1:
                raise RuntimeError("chain %d forks after %d flops" % (chain, len(order)))
            if not found:
                break
            index = found[0]
            if index in seen:
                raise RuntimeError("chain %d loops after %d flops" % (chain, len(order)))
            seen.add(index)
            order.append(netlist.instances[index][1])
            net = netlist.instances[index][2]["Q"][0]
        chains.append(order)
    return chains


# CELL MODELS
def expression(function):
    items = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|[01]", function)
    text = []
    for position, item in enumerate(items):
        operand = re.match(r"\w", item) is not None
        if text and (operand or item in ("(", "!")) and (re.match(r"\w", text[-1]) or text[-1] in (")",)):
            text.append("&")
        if item == "'":
            text.insert(len(text) - 1, "~")
            continue
        text.append({"!": "~", "*": "&", "+": "|"}.get(item, item if not re.fullmatch(r"[01]", item) else "1'b" + item))
    return " ".join(text)


def cell_model(name, cell, types):
    ports = []
    lines = []
    for pin, body in cell["pins"].items():
        direction = body.get("direction")
        if direction not in ("input", "output"):
            continue
        width = ""
        if body.get("bus"):
            low, high = types[body["bus_type"]]
            width = "[%d:%d] " % (high, low)
        ports.append("%s %s%s" % (direction, width, pin))
    storage = cell["storage"]
    outputs = {pin: body for pin, body in cell["pins"].items() if body.get("direction") == "output"}

    if "clock_gating_integrated_cell" in cell["attributes"]:
        role = {key: pin for pin, body in cell["pins"].items() for key in
                ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                if body.get(key) == "true"}
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable += " | " + role["clock_gate_test_pin"]
        lines += ["  reg open;",
                  "  always @* if (!%s) open = %s;" % (role["clock_gate_clock_pin"], enable),
                  "  assign %s = %s & open;" % (role["clock_gate_out_pin"], role["clock_gate_clock_pin"])]
    elif storage:
        kind, (state, inverse), body = storage[0]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        clear = expression(body["clear"]) if "clear" in body else "1'b0"
        preset = expression(body["preset"]) if "preset" in body else "1'b0"
        if kind == "ff":
            lines += ["  wire clock_edge = %s;" % expression(body["clocked_on"]),
                      "  wire clear = %s;" % clear,
                      "  wire preset = %s;" % preset,
                      "  always @(posedge clock_edge or posedge clear or posedge preset)",
                      "    if (clear) %s <= 1'b0;" % state,
                      "    else if (preset) %s <= 1'b1;" % state,
                      "    else %s <= %s;" % (state, expression(body["next_state"]))]
        else:
            lines += ["  always @*",
                      "    if (%s) %s = 1'b0;" % (clear, state),
                      "    else if (%s) %s = 1'b1;" % (preset, state),
                      "    else if (%s) %s = %s;" % (expression(body["enable"]), state, expression(body["data_in"]))]
        for pin, body in outputs.items():
            lines.append("  assign #%g %s = %s;" % (Q_DELAY_NS, pin, expression(body["function"])))
    elif name.startswith("RM_"):
        for pin, body in outputs.items():
            lines.append("  assign %s = '0;" % pin)
    else:
        for pin, body in outputs.items():
            if "function" not in body:
                raise RuntimeError("%s/%s has no function in Liberty" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, expression(body["function"])))
    return "module %s (%s);\n%s\nendmodule\n" % (name, ", ".join(ports), "\n".join(lines))


def bus_types(path):
    with open(path) as handle:
        text = handle.read()
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        start = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
        end = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
        types[name] = (min(start, end), max(start, end))
    return types


# TESTBENCH
def port_groups(netlist):
    """{base name: (direction, (msb, lsb) or None, [(port, bit or None)])}, for buses written whole or bit by bit."""
    groups = {}
    for name, (kind, bits) in netlist.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match and not bits else (name, None)
        direction, width, members = groups.get(base, (kind, bits, []))
        if bit is not None:
            width = (max(bit, width[0]), min(bit, width[1])) if width else (bit, bit)
        groups[base] = (direction, width, members + [(name, bit)])
    return groups


def testbench(netlist, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for base, (kind, bits, members) in sorted(port_groups(netlist).items()):
        width = "[%d:%d] " % bits if bits else ""
        if kind == "input":
            lines.append("  reg %s%s = %s;" % (width, base, SHIFT_INPUTS.get(base, 0)))
        else:
            lines.append("  wire %s%s;" % (width, base))
        for port, bit in members:
            if bit is None:
                connections.append("    .%s(%s)" % (port, base))
            else:
                connections.append("    .\\%s (%s[%d])" % (port, base, bit))
    lines.append("  %s dut (\n%s\n  );" % (netlist.top, ",\n".join(connections)))
    for chain, pattern in enumerate(patterns):
        lines.append("  reg [%d:0] pattern_%d = %d'b%s;" % (cycles - 1, chain, cycles, "".join(map(str, reversed(pattern)))))
    lines += ["  integer cycle;",
              "  reg [%d:0] seen;" % (CHAINS - 1),
              "  initial begin",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      #%g;" % (PERIOD_NS / 2)]
    for clock in CLOCKS:
        lines.append("      %s = 1'b0;" % clock)
    lines.append("      seen = scan_out;")
    lines.append('      $display("OUT %0d %b", cycle, seen);')
    for chain in range(CHAINS):
        lines.append("      scan_in[%d] = pattern_%d[cycle];" % (chain, chain))
    lines.append("      #%g;" % (PERIOD_NS / 2))
    for clock in CLOCKS:
        lines.append("      %s = 1'b1;" % clock)
    lines += ["    end", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a vcap netlist.")
    parser.add_argument("netlist", help="stitched netlist written by OpenROAD's write_verilog")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the models, testbench and simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()

    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libraries += [os.path.join(kit, "sg13g2_sram", "lib", name + "_slow_1p08V_125C.lib")
                  for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    for path in [arguments.netlist] + libraries:
        if not os.path.isfile(path):
            print("SCAN SHIFT FAIL: %s is missing" % path)
            return 1
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        print("SCAN SHIFT FAIL: Icarus Verilog (iverilog, vvp) is not installed")
        return 1

    netlist = Netlist(arguments.netlist)
    for port in ["scan_in", "scan_out"] + CLOCKS + list(SHIFT_INPUTS):
        if port not in port_groups(netlist):
            print("SCAN SHIFT FAIL: the netlist has no port %s" % port)
            return 1
    used = {cell for cell, _, _ in netlist.instances}
    cells = {}
    types = {}
    for path in libraries:
        cells.update(liberty.read_cells(path, used))
        types.update(bus_types(path))
    unknown = sorted(used - set(cells))
    if unknown:
        print("SCAN SHIFT FAIL: no Liberty view for %s" % ", ".join(unknown))
        return 1

    # CHAINS
    try:
        chains = trace_chains(netlist, cells)
    except RuntimeError as error:
        print("SCAN SHIFT FAIL: %s" % error)
        return 1
    flops = [name for cell, name, _ in netlist.instances
             if any(kind == "ff" for kind, _, _ in cells[cell]["storage"]) and not SPARE_FLOP.match(name)]
    chained = {name for chain in chains for name in chain}
    failed = False
    for chain, order in enumerate(chains):
        print("chain %d: %d flops" % (chain, len(order)))
        if not order:
            print("SCAN SHIFT FAIL: chain %d holds no flops" % chain)
            failed = True
    if set(flops) != chained:
        missing = sorted(set(flops) - chained)
        print("SCAN SHIFT FAIL: %d flops are on no chain, for example %s" % (len(missing), missing[:3]))
        failed = True
    if failed:
        return 1

    # SIMULATION
    cycles = max(len(order) for order in chains) + 64
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            handle.write(cell_model(name, cells[name], types))
    with open(bench, "w") as handle:
        handle.write(testbench(netlist, chains, patterns, cycles))
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models,
                            arguments.netlist], capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("SCAN SHIFT FAIL: iverilog stopped")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print("SCAN SHIFT FAIL: the simulation ran past %d s" % arguments.timeout)
        return 1
    outputs = {}
    for line in run.stdout.splitlines():
        match = re.match(r"OUT (\d+) ([01xz]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if run.returncode != 0 or len(outputs) != cycles:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("SCAN SHIFT FAIL: the simulation gave %d of %d cycles" % (len(outputs), cycles))
        return 1

    # The bit driven before rising edge k leaves chain i before rising edge k + length.
    for chain, order in enumerate(chains):
        length = len(order)
        wrong = [cycle for cycle in range(length, cycles)
                 if outputs[cycle][chain] != str(patterns[chain][cycle - length])]
        if wrong:
            print("SCAN SHIFT FAIL: chain %d gives %d wrong bits of %d at scan_out[%d], first at cycle %d" %
                  (chain, len(wrong), cycles - length, chain, wrong[0]))
            failed = True
        else:
            print("chain %d: %d bits through %d flops" % (chain, cycles - length, length))
    if failed:
        return 1
    print("SCAN SHIFT PASS: %d chains, %d flops, %d cycles at %d ns" % (CHAINS, len(chained), cycles, PERIOD_NS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
