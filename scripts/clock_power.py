#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

CELL_COLUMNS = ["instance", "master", "clock", "level", "role", "gate", "parent", "input_pin", "output_net", "loads",
                "sinks", "wire_cap_f", "pin_cap_f", "input_cap_f", "density", "duty", "origin", "clock_activity",
                "internal_w", "switching_w", "leakage_w", "clock_group"]
SINK_COLUMNS = ["instance", "master", "kind", "clock", "pin", "driver", "gate", "level", "clock_activity",
                "data_activity", "output_activity", "clock_group", "internal_w", "switching_w", "leakage_w",
                "clock_pin_internal_w"]
SINK_KINDS = ["register", "macro", "data", "antenna"]
ROLES = ["port", "root", "branch", "leaf", "dummy load", "clock gate", "other"]
ROLE_ORDER = ROLES + ["gated " + role for role in ROLES[1:]]
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]
NAME_PREFIXES = ["clkroot_", "clkbuf_leaf_", "clkbuf_", "clkload", "delaybuf_"]
CORE_CLOCK = "core_clk"
FULL_RATE = 0.99                # a clock pin that pulses in this share of cycles counts as clocked every cycle


class InputError(RuntimeError):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s: %r is not a number" % (where, text))


def read_table(path, columns, numeric):
    if not os.path.isfile(path):
        raise InputError("%s not found" % path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise InputError("%s: header is %s, expected %s" % (path, header, columns))
        for fields in reader:
            where = "%s:%d" % (path, reader.line_num)
            if len(fields) != len(columns):
                raise InputError("%s: %d fields, expected %d" % (where, len(fields), len(columns)))
            row = dict(zip(columns, fields))
            for column in numeric:
                if row[column] != "-":
                    row[column] = number(row[column], where)
            rows.append(row)
    if not rows:
        raise InputError("%s has no rows" % path)
    return rows


def read_run(folder):
    design_path = os.path.join(folder, "design.tsv")
    if not os.path.isfile(design_path):
        raise InputError("%s not found" % design_path)
    design = {}
    with open(design_path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "key\tvalue":
        raise InputError("%s: no key and value header" % design_path)
    for index, line in enumerate(lines[1:], 2):
        parts = line.split("\t")
        if len(parts) != 2:
            raise InputError("%s:%d: cannot read %r" % (design_path, index, line))
        design[parts[0]] = parts[1]
    needed = ["workload", "parasitics", "annotated_pins", "pins", "registers", "seconds"]
    needed += ["%s_%s_w" % (group, part) for group in GROUPS for part in ("internal", "switching", "leakage", "total")]
    for key in needed:
        if key not in design:
            raise InputError("%s has no %s" % (design_path, key))
        if key not in ("workload", "parasitics"):
            design[key] = number(design[key], "%s %s" % (design_path, key))
    periods = {key.split(":", 1)[1]: number(value, design_path) for key, value in design.items()
               if key.startswith("period_ns:")}
    if CORE_CLOCK not in periods:
        raise InputError("%s has no %s period" % (design_path, CORE_CLOCK))
    cells = read_table(os.path.join(folder, "cells.tsv"), CELL_COLUMNS,
                       ["level", "loads", "sinks", "wire_cap_f", "pin_cap_f", "input_cap_f", "density", "duty",
                        "clock_activity", "internal_w", "switching_w", "leakage_w"])
    for row in cells:
        if row["role"] not in ROLE_ORDER or row["clock_group"] not in ("clock", "other", "-"):
            raise InputError("%s: %s has role %r and group %r" % (folder, row["instance"], row["role"],
                                                                 row["clock_group"]))
    sinks = read_table(os.path.join(folder, "sinks.tsv"), SINK_COLUMNS,
                       ["level", "clock_activity", "data_activity", "output_activity", "internal_w", "switching_w",
                        "leakage_w", "clock_pin_internal_w"])
    for row in sinks:
        if row["kind"] not in SINK_KINDS:
            raise InputError("%s: sink %s has unknown kind %r" % (folder, row["instance"], row["kind"]))
    if not any(row["kind"] == "register" and row["clock"] == CORE_CLOCK for row in sinks):
        raise InputError("%s: no %s register" % (folder, CORE_CLOCK))
    return {"design": design, "cells": cells, "sinks": sinks, "name": design["workload"]}


def table(header, rows, numeric_from=1):
    """A reStructuredText simple table. Columns from numeric_from on are right-aligned."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    for row in text[1:]:
        if row[0] == "":
            row[0] = ".."
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [value.rjust(width) if index >= numeric_from else value.ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    out = [rule, line(text[0]), rule]
    out += [line(row) for row in text[1:]]
    out.append(rule)
    return "\n".join(out)


def heading(title, mark="-"):
    return "%s\n%s" % (title, mark * len(title))


def mw(watts):
    return "%.3f" % (watts * 1e3)


def uw(watts):
    return "%.1f" % (watts * 1e6)


def pf(farads):
    return "%.2f" % (farads * 1e12)


def total(row):
    return row["internal_w"] + row["switching_w"] + row["leakage_w"]


def sum_of(rows, key):
    return sum(row[key] for row in rows if row[key] != "-")


def name_prefix(row):
    if row["role"] == "port":
        return "port"
    return next((prefix + "*" for prefix in NAME_PREFIXES if row["instance"].startswith(prefix)), "other names")


def tree_rows(cells, key, clock_total):
    width = len(key(cells[0]))
    grouped = {}
    for row in cells:
        grouped.setdefault(key(row), []).append(row)
    lines = []
    for group_key in sorted(grouped, key=lambda item: item[:-1] + (ROLE_ORDER.index(item[-1]),)):
        rows = grouped[group_key]
        power = sum(total(row) for row in rows)
        active = [row["clock_activity"] for row in rows]
        lines.append(list(group_key) + [
            len(rows), mw(sum_of(rows, "internal_w")), mw(sum_of(rows, "switching_w")),
            uw(sum_of(rows, "leakage_w")), mw(power), "%.1f" % (100.0 * power / clock_total),
            pf(sum_of(rows, "wire_cap_f")), pf(sum_of(rows, "pin_cap_f")), pf(sum_of(rows, "input_cap_f")),
            int(sum_of(rows, "sinks")), "%.3f" % (sum(active) / len(active))])
    power = sum(total(row) for row in cells)
    lines.append(["total"] + [""] * (width - 1) + [
        len([row for row in cells if row["role"] != "port"]), mw(sum_of(cells, "internal_w")),
        mw(sum_of(cells, "switching_w")), uw(sum_of(cells, "leakage_w")), mw(power),
        "%.1f" % (100.0 * power / clock_total), pf(sum_of(cells, "wire_cap_f")), pf(sum_of(cells, "pin_cap_f")),
        pf(sum_of(cells, "input_cap_f")), int(sum_of(cells, "sinks")), ""])
    return lines


TREE_HEADER = ["cells", "internal mW", "switching mW", "leakage uW", "total mW", "% clock", "wire pF", "pin pF",
               "input pF", "sinks", "activity"]


def reconcile(runs, tolerance):
    rows = []
    failures = []
    for run in runs:
        design = run["design"]
        clock_group = design["clock_total_w"]
        tree = sum(total(row) for row in run["cells"])
        registers = [row for row in run["sinks"] if row["kind"] == "register"]
        sequential = sum(total(row) for row in registers)
        sinks = len(registers) + len([row for row in run["sinks"] if row["kind"] == "macro"])
        tree_error = 100.0 * (tree - clock_group) / clock_group
        sequential_error = 100.0 * (sequential - design["sequential_total_w"]) / design["sequential_total_w"]
        rows.append([run["name"], design["parasitics"], "%d/%d" % (design["annotated_pins"], design["pins"]),
                     mw(design["total_total_w"]), mw(clock_group), mw(tree), "%+.4f" % tree_error,
                     mw(design["sequential_total_w"]), mw(sequential), "%+.4f" % sequential_error,
                     "%d/%d" % (sinks, design["registers"]), "%d" % design["seconds"]])
        if abs(tree_error) > tolerance:
            failures.append("%s: clock tree %.3f mW against the Clock group's %.3f mW (%+.3f %%)"
                            % (run["name"], tree * 1e3, clock_group * 1e3, tree_error))
        if sinks != design["registers"]:
            failures.append("%s: %d register and macro clock pins reached of %d registers"
                            % (run["name"], sinks, design["registers"]))
        outside = [row["instance"] for row in run["cells"] if row["clock_group"] == "other"]
        if outside:
            failures.append("%s: %d tree cells outside the timer's clock network, first %s"
                            % (run["name"], len(outside), outside[0]))
    header = ["workload", "parasitics", "annotated pins", "design mW", "Clock group mW", "tree mW", "tree diff %",
              "Sequential mW", "registers mW", "register diff %", "sinks reached", "run s"]
    return table(header, rows), failures


def register_table(run):
    rows = []
    sinks = run["sinks"]
    registers = [row for row in sinks if row["kind"] == "register"]
    parts = [("all registers", registers),
             ("core_clk, no gate", [row for row in registers if row["clock"] == CORE_CLOCK and row["gate"] == "-"]),
             ("core_clk, gated", [row for row in registers if row["clock"] == CORE_CLOCK and row["gate"] != "-"])]
    for clock in sorted({row["clock"] for row in registers} - {CORE_CLOCK}):
        parts.append((clock, [row for row in registers if row["clock"] == clock]))
    for label, group in parts:
        internal = sum_of(group, "internal_w")
        clock_pin = sum_of(group, "clock_pin_internal_w")
        rows.append([label, len(group), mw(internal), mw(clock_pin), mw(internal - clock_pin),
                     mw(sum_of(group, "switching_w")), uw(sum_of(group, "leakage_w")),
                     mw(sum(total(row) for row in group)),
                     "%.3f" % (sum(row["clock_activity"] for row in group) / len(group)) if group else "-"])
    design = run["design"]
    rows.append(["Sequential group", "", mw(design["sequential_internal_w"]), "", "",
                 mw(design["sequential_switching_w"]), uw(design["sequential_leakage_w"]),
                 mw(design["sequential_total_w"]), ""])
    macros = [row for row in sinks if row["kind"] == "macro"]
    rows.append(["macros (Macro group)", len(macros), mw(sum_of(macros, "internal_w")), "", "",
                 mw(sum_of(macros, "switching_w")), uw(sum_of(macros, "leakage_w")),
                 mw(sum(total(row) for row in macros)), ""])
    header = ["registers", "count", "internal mW", "clock pin mW", "data mW", "switching mW", "leakage uW",
              "total mW", "clock activity"]
    return table(header, rows)


def gate_subtrees(run):
    """Clock gates by name, the gated cells below each and the registers behind each."""
    gates = {row["instance"]: row for row in run["cells"] if row["role"].endswith("clock gate")}
    below = {name: [] for name in gates}
    for row in run["cells"]:
        if row["gate"] in below:
            below[row["gate"]].append(row)
    registers = {name: [] for name in gates}
    for row in run["sinks"]:
        if row["kind"] == "register" and row["gate"] in registers:
            registers[row["gate"]].append(row)
    return gates, below, registers


def gate_table(runs):
    gates, below, registers = gate_subtrees(runs[0])
    by_run = [gate_subtrees(run) for run in runs]
    rows = []
    for name in sorted(gates, key=lambda gate: gates[gate]["output_net"]):
        row = [gates[name]["output_net"], len(registers[name]), len(below[name])]
        for run_gates, run_below, run_registers in by_run:
            if name not in run_gates:
                raise InputError("clock gate %s is missing from a run" % name)
            gate = run_gates[name]
            power = total(gate) + sum(total(cell) for cell in run_below[name])
            power += sum_of(run_registers[name], "clock_pin_internal_w")
            row += ["%.3f" % gate["clock_activity"], mw(power)]
        rows.append(row)
    header = ["GCLK net", "registers", "tree cells"]
    for run in runs:
        header += ["%s open" % run["name"], "%s mW" % run["name"]]
    return table(header, rows)


def gating_summary(runs):
    rows = []
    for run in runs:
        registers = [row for row in run["sinks"] if row["kind"] == "register" and row["clock"] == CORE_CLOCK]
        gated = [row for row in registers if row["gate"] != "-"]
        gated_cells = [row for row in run["cells"] if row["gate"] != "-" or row["role"].endswith("clock gate")]
        rows.append([run["name"], len(registers), len(gated), "%.1f" % (100.0 * len(gated) / len(registers)),
                     "%.3f" % (sum(row["clock_activity"] for row in registers) / len(registers)),
                     "%.3f" % (sum(row["clock_activity"] for row in gated) / len(gated)) if gated else "-",
                     mw(sum(total(row) for row in gated_cells)),
                     mw(sum_of(gated, "clock_pin_internal_w")),
                     mw(sum_of(registers, "clock_pin_internal_w"))])
    header = ["workload", "core_clk registers", "behind a gate", "gated %", "mean clock activity",
              "gated mean activity", "gates and gated trees mW", "gated clock pins mW", "all clock pins mW"]
    return table(header, rows)


def family(instance):
    register = re.sub(r"\$.*$", "", instance)
    register = re.sub(r"\[\d+\]$", "", register)
    register = re.sub(r"\[\d+\]", "[*]", register)
    return re.sub(r"_\d+(?=\.)", "_*", register)


def idle_registers(runs, workload, threshold, shown):
    matches = [run for run in runs if run["name"] == workload]
    if not matches:
        raise InputError("no run of workload %s" % workload)
    run = matches[0]

    # Each leaf's power is shared evenly among the sinks it drives.
    leaf_share = {row["instance"]: total(row) / row["sinks"] for row in run["cells"] if row["sinks"] > 0}
    groups = {}
    for row in run["sinks"]:
        if row["kind"] == "register":
            groups.setdefault(family(row["instance"]), []).append(row)
    found = []
    for name, rows in groups.items():
        clock = sum(row["clock_activity"] for row in rows) / len(rows)
        outputs = [row["output_activity"] for row in rows if row["output_activity"] != "-"]
        if not outputs:
            continue
        toggles = sum(outputs) / len(outputs)
        if clock >= FULL_RATE and toggles < threshold:
            pins = sum_of(rows, "clock_pin_internal_w")
            leaves = sum(leaf_share.get(row["driver"], 0.0) for row in rows)
            still = len([row for row in rows if row["output_activity"] == 0.0])
            found.append((pins, leaves, name, len(rows), still, clock, toggles))
    found.sort(key=lambda item: -item[0])
    table_rows = [[name, count, still, "%.3f" % clock, "%.5f" % toggles, mw(pins), mw(leaves)]
                  for pins, leaves, name, count, still, clock, toggles in found[:shown]]
    table_rows.append(["%d groups" % len(found), sum(item[3] for item in found), sum(item[4] for item in found),
                       "", "", mw(sum(item[0] for item in found)), mw(sum(item[1] for item in found))])
    header = ["register group", "registers", "never toggle", "clock activity", "output toggles", "clock pins mW",
              "leaf share mW"]
    return table(header, table_rows)


def main():
    parser = argparse.ArgumentParser(
        description="Tables of clock-tree and register clock power from runs of flow/clock_power.tcl")
    parser.add_argument("runs", nargs="+", help="output folders of flow/clock_power.tcl")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="largest difference between the tree and the Clock group, in per cent (default 0.1)")
    parser.add_argument("--detail", action="append",
                        help="workload whose level, role and master tables are printed (default: every run)")
    parser.add_argument("--idle-workload", default="sustained",
                        help="workload in which idle registers are looked for (default sustained)")
    parser.add_argument("--idle-toggles", type=float, default=0.01,
                        help="output toggles per cycle under which a register group counts as idle (default 0.01)")
    parser.add_argument("--shown", type=int, default=25, help="idle register groups listed (default 25)")
    arguments = parser.parse_args()
    try:
        runs = [read_run(folder) for folder in arguments.runs]
        names = [run["name"] for run in runs]
        if len(set(names)) != len(names):
            raise InputError("workloads %s repeat" % names)
        summary, failures = reconcile(runs, arguments.tolerance)
        print(heading("Runs and reconciliation", "="))
        print()
        print(summary)
        print()
        for run in runs:
            if arguments.detail and run["name"] not in arguments.detail:
                continue
            clock_total = run["design"]["clock_total_w"]
            print(heading("%s: clock tree by level and role" % run["name"]))
            print()
            print(table(["clock", "level", "role"] + TREE_HEADER,
                        tree_rows(run["cells"], lambda row: (row["clock"], int(row["level"]), row["role"]),
                                  clock_total), 3))
            print()
            print(heading("%s: clock tree by role" % run["name"]))
            print()
            print(table(["clock", "role"] + TREE_HEADER,
                        tree_rows(run["cells"], lambda row: (row["clock"], row["role"]), clock_total), 2))
            print()
            print(heading("%s: clock tree by master" % run["name"]))
            print()
            print(table(["master", "role"] + TREE_HEADER,
                        tree_rows(run["cells"], lambda row: (row["master"], row["role"]), clock_total), 2))
            print()
            print(heading("%s: clock tree by instance name" % run["name"]))
            print()
            print(table(["name", "role"] + TREE_HEADER,
                        tree_rows(run["cells"], lambda row: (name_prefix(row), row["role"]),
                                  clock_total), 2))
            print()
            print(heading("%s: registers" % run["name"]))
            print()
            print(register_table(run))
            print()
        print(heading("Clock gates"))
        print()
        print(gate_table(runs))
        print()
        print(heading("Gated registers"))
        print()
        print(gating_summary(runs))
        print()
        if any(run["name"] == arguments.idle_workload for run in runs):
            idle = idle_registers(runs, arguments.idle_workload, arguments.idle_toggles, arguments.shown)
            print(heading("Registers clocked every cycle in %s with outputs under %g toggles a cycle"
                          % (arguments.idle_workload, arguments.idle_toggles)))
            print()
            print(idle)
            print()
    except InputError as error:
        sys.exit("clock_power.py: %s" % error)
    if failures:
        for failure in failures:
            print("clock_power.py: %s" % failure, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
