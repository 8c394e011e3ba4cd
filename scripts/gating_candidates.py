#!/usr/bin/env python3
import argparse
import re
import os
import sys

from clock_power import InputError, family, read_run, sum_of, table, total, FULL_RATE

WORKLOADS = ["sustained", "virus", "mbist", "mbist_buffer"]

# Flattened names that carry no instance prefix take the name of the module output that they drive.
OUTPUT_OWNERS = {
    "vcap_regs": ["frame_base", "step", "out_width", "line_stride", "resp_rdata", "ch_enable", "coef_we",
                  "clock_on", "ack", "resp_err", "irq"],
    "vcap_axi_wr": ["irq_set", "bresp_err_set", "stray_set", "axi_awaddr", "axi_wvalid", "axi_bready"],
    "vcap_arbiter": ["grant_chan"],
    "vcap_mbist": ["bist_addr", "bist_wen", "bist_ren", "fifo_bist_sel", "buf_bist_sel", "mbist_active",
                   "mbist_fail", "mbist_done"],
    "vcap_apb": ["req_wdata", "req_addr", "req", "req_strb", "req_write", "apb_prdata", "apb_pready",
                 "apb_pslverr"],
}
PREFIX_OWNERS = [("u_regs.", "vcap_regs"), ("u_packer_", "vcap_packer"), ("u_lane_", "vcap_lane"),
                 ("u_capture_", "vcap_capture"), ("u_axi_wr.", "vcap_axi_wr"), ("u_arbiter.", "vcap_arbiter"),
                 ("u_mbist.", "vcap_mbist"), ("u_apb.", "vcap_apb"), ("u_fifo_", "vcap_line_fifo"),
                 ("u_core_rstsync.", "vcap_rstsync"), ("u_apb_rstsync.", "vcap_rstsync"),
                 ("u_mbist_sync.", "vcap_sync")]


def owner(group):
    for prefix, module in PREFIX_OWNERS:
        if group.startswith(prefix):
            return module
    for module, names in OUTPUT_OWNERS.items():
        if group in names:
            return module
    raise InputError("no module owns register group %s" % group)


def gate_name(gate):
    return re.sub(r"\.u_gate$", "", re.sub(r"_\d+(?=\.)", "_*", re.sub(r"\[\d+\]", "[*]", gate)))


def candidates(runs, workload, idle_toggles, smallest):
    selecting = runs[workload]
    leaf_share = {row["instance"]: total(row) / row["sinks"] for row in selecting["cells"] if row["sinks"] > 0}
    activity = {}
    for name, run in runs.items():
        for row in run["sinks"]:
            if row["kind"] == "register":
                activity.setdefault(row["instance"], {})[name] = row

    groups = {}
    for row in selecting["sinks"]:
        if row["kind"] == "register" and row["clock"] == "core_clk":
            groups.setdefault(family(row["instance"]), []).append(row)

    found = []
    for name, rows in groups.items():
        clock = sum(row["clock_activity"] for row in rows) / len(rows)
        outputs = [row["output_activity"] for row in rows if row["output_activity"] != "-"]
        if not outputs or clock < FULL_RATE:
            continue
        toggles = sum(outputs) / len(outputs)
        if toggles >= idle_toggles or len(rows) < smallest:
            continue
        rates = []
        for workload in WORKLOADS:
            values = [activity[row["instance"]][workload]["output_activity"] for row in rows]
            values = [value for value in values if value != "-"]
            rates.append(sum(values) / len(values) if values else 0.0)
        pins = sum_of(rows, "clock_pin_internal_w")
        leaves = sum(leaf_share.get(row["driver"], 0.0) for row in rows)
        still = len([row for row in rows if row["output_activity"] == 0.0])
        found.append((owner(name), -(pins + leaves), name, len(rows), still, rates, pins, leaves))

    return found


def main():
    parser = argparse.ArgumentParser(
        description="Clock gating candidates: register groups clocked every cycle whose outputs rarely toggle")
    parser.add_argument("folder", help="folder holding the flow/clock_power.tcl runs of the four workloads")
    parser.add_argument("--workload", default="sustained", help="workload that selects the candidates")
    parser.add_argument("--idle-toggles", type=float, default=0.01,
                        help="output toggles per cycle under which a group is a candidate (default 0.01)")
    parser.add_argument("--smallest", type=int, default=1, help="fewest flops in a listed group (default 1)")
    parser.add_argument("--after", help="folder of the same four runs on a later design: each group's gate there, "
                                        "and the groups that are still candidates")
    arguments = parser.parse_args()
    try:
        runs = {name: read_run(os.path.join(arguments.folder, name)) for name in WORKLOADS}
        gates = [row for row in runs["virus"]["cells"] if row["role"] == "clock gate"]
        if not gates:
            raise InputError("the virus run has no clock gate")
        gate_cost = sum(total(row) for row in gates) / len(gates)

        found = candidates(runs, arguments.workload, arguments.idle_toggles, arguments.smallest)
        found.sort()
        rows = []
        for module, _, name, count, still, rates, pins, leaves in found:
            rows.append([module, name, count, still] + ["%.4f" % rate for rate in rates]
                        + ["%.3f" % (pins * 1e3), "%.3f" % (leaves * 1e3)])
        header = ["module", "register group", "flops", "never toggle"] + ["toggles %s" % w for w in WORKLOADS] \
            + ["clock pins mW", "leaf share mW"]
        print(table(header, rows))
        print()

        modules = {}
        for module, _, name, count, still, rates, pins, leaves in found:
            entry = modules.setdefault(module, [0, 0, 0, 0.0])
            entry[0] += 1
            entry[1] += count
            entry[2] += still
            entry[3] += pins + leaves
        summary = [[module, entry[0], entry[1], entry[2], "%.3f" % (entry[3] * 1e3)]
                   for module, entry in sorted(modules.items(), key=lambda item: -item[1][3])]
        summary.append(["all", sum(entry[0] for entry in modules.values()),
                        sum(entry[1] for entry in modules.values()), sum(entry[2] for entry in modules.values()),
                        "%.3f" % (sum(entry[3] for entry in modules.values()) * 1e3)])
        print(table(["module", "groups", "flops", "never toggle", "clock pins and leaf share mW"], summary))
        print()
        if arguments.after:
            later = {name: read_run(os.path.join(arguments.after, name)) for name in WORKLOADS}
            clocks = {}
            for row in later[arguments.workload]["sinks"]:
                if row["kind"] == "register":
                    clocks.setdefault(family(row["instance"]), set()).add(
                        "free clock" if row["gate"] == "-" else gate_name(row["gate"]))
            rows = []
            for module, _, name, count, still, rates, pins, leaves in found:
                rows.append([module, name, count, ", ".join(sorted(clocks.get(name, {"not in the later netlist"})))])
            print(table(["module", "register group", "flops", "clock in the later design"], rows))
            print()
            remaining = candidates(later, arguments.workload, arguments.idle_toggles, arguments.smallest)
            print("Candidates before: %d groups, %d flops; after: %d groups, %d flops"
                  % (len(found), sum(item[3] for item in found), len(remaining), sum(item[3] for item in remaining)))
            rows = [[module, name, count, still] + ["%.4f" % rate for rate in rates]
                    + ["%.3f" % (pins * 1e3), "%.3f" % (leaves * 1e3)]
                    for module, _, name, count, still, rates, pins, leaves in sorted(remaining)]
            if rows:
                print(table(header, rows))
            print()
        print("Mean cost of one clock gate, clocked in every cycle (virus run): %.4f mW over %d gates"
              % (gate_cost * 1e3, len(gates)))
    except InputError as error:
        sys.exit("gating_candidates.py: %s" % error)


if __name__ == "__main__":
    main()
