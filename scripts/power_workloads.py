#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_PERIOD_NS = 8.333
MIN_ANNOTATED_PCT = 90.0
COLUMNS = ["workload", "start_ns", "end_ns", "total_mw", "internal_mw", "switching_mw", "leakage_mw", "macro_mw",
           "annotated_pins", "pins", "annotated_pct"]

# WORKLOADS
# Each window is counted in core_clk cycles from an anchor. The virus and sustained runs mark
# their own measurement window at the start of a line, and the window here starts 2,400 cycles
# (20 us) into it. That is inside the active part of the line in both runs: the sustained run's
# video has 10 us of horizontal blanking first, the virus video none. The memory self test is
# anchored at the rise of mbist_en. Its groups of two line FIFOs all run the same March
# elements, and each draws more macro power than a burst buffer alone (two 512x32 accesses a
# cycle against one 256x64 access), so one window lies in the first FIFO pair after 1,200
# cycles and one in burst buffer 0's group, which runs from cycle 25,856 to 28,415.
WORKLOADS = {
    "virus": {"anchor": "window", "offset": 2400, "sdc": "constraints/vcap_func.sdc"},
    "sustained": {"anchor": "window", "offset": 2400, "sdc": "constraints/vcap_func.sdc"},
    "mbist": {"anchor": "mbist", "offset": 1200, "sdc": "constraints/vcap_mbist.sdc"},
    "mbist_buffer": {"test": "mbist", "anchor": "mbist", "offset": 26400, "sdc": "constraints/vcap_mbist.sdc"},
}


class CheckError(RuntimeError):
    pass


def run(command, log, timeout=None, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except OSError as error:
            raise CheckError("cannot run %s: %s" % (command[0], error))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError("%s failed (exit %d), see %s\n%s" % (command[0], result.returncode, log, "".join(tail)))


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


# NETLIST
def write_netlist(database, out):
    netlist = os.path.join(out, "vcap.v")
    script = os.path.join(out, "netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (database, netlist))
    run(["openroad", "-no_init", "-exit", script], os.path.join(out, "netlist.log"), timeout=600)
    return netlist


# CELL MODELS
# The kit's cell models take their data, clock and reset from the delayed nets of their timing
# checks. Verilator drives those of $setuphold but not those of $recrem, so every flop would
# stay in reset. The copy reads the pins directly and drops the specify blocks.
# The kit's flops are primitives whose outputs change in the active region. Without delays, a
# flop behind more buffers or a clock gate then samples data that another flop has already
# changed on the same edge: with 138 gates, run16's virus run raised irq[4] early and its
# synthesized netlist failed an APB read, while sign-off's simulation of the same netlists
# passed. The copy gives the flops and clock gates models with nonblocking assignments, and the
# build stops on any other sequential cell.
def flop_model(name, scan, inverted):
    ports = ["Q"] + (["Q_N"] if inverted else []) + ["CLK", "D", "RESET_B"] + (["SCD", "SCE"] if scan else [])
    data = "SCE ? SCD : D" if scan else "D"
    lines = ["module %s (%s);" % (name, ", ".join(ports)),
             "\toutput Q;" + ("\n\toutput Q_N;" if inverted else ""),
             "\tinput %s;" % ", ".join(ports[2 if inverted else 1:]),
             "\treg Q;", ""]
    if inverted:
        lines += ["\tassign Q_N = ~Q;"]
    lines += ["\talways @(posedge CLK or negedge RESET_B)",
              "\t\tif (!RESET_B) Q <= 1'b0;",
              "\t\telse Q <= %s;" % data,
              "endmodule"]
    return "\n".join(lines)


SEQUENTIAL_MODELS = {
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (GCLK, CLK, GATE);
	output GCLK;
	input CLK, GATE;
	reg enable;

	always_latch if (!CLK) enable = GATE;
	assign GCLK = CLK & enable;
endmodule""",
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
	output GCLK;
	input GATE, CLK, SCE;
	reg enable;

	always_latch if (!CLK) enable = GATE | SCE;
	assign GCLK = CLK & enable;
endmodule""",
}
for drive in (1, 2):
    SEQUENTIAL_MODELS["sg13g2_dfrbpq_%d" % drive] = flop_model("sg13g2_dfrbpq_%d" % drive, False, False)
    SEQUENTIAL_MODELS["sg13g2_dfrbp_%d" % drive] = flop_model("sg13g2_dfrbp_%d" % drive, False, True)
    SEQUENTIAL_MODELS["sg13g2_sdfrbpq_%d" % drive] = flop_model("sg13g2_sdfrbpq_%d" % drive, True, False)
    SEQUENTIAL_MODELS["sg13g2_sdfrbp_%d" % drive] = flop_model("sg13g2_sdfrbp_%d" % drive, True, True)


def cell_models(kit, out):
    source = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    if "delayed_" in text or "specify" in text:
        raise CheckError("%s: delayed nets or specify blocks left in the copy" % source)
    for name, model in SEQUENTIAL_MODELS.items():
        text, count = re.subn(r"^module %s\b.*?^endmodule\b" % name, model, text, flags=re.S | re.M)
        if count != 1:
            raise CheckError("%s: found %d models of %s" % (source, count, name))
    path = os.path.join(out, "sg13g2_stdcell.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def check_sequential_models(models, netlist):
    with open(models) as handle:
        bodies = dict(re.findall(r"^module (\w+)\b(.*?)^endmodule\b", handle.read(), flags=re.S | re.M))
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(sg13g2_\w+)\s", handle.read(), flags=re.M))
    left = sorted(name for name in used if name in bodies and re.search(r"\bihp_(dff|latch)", bodies[name]))
    if left:
        raise CheckError("%s uses sequential cells without a nonblocking model: %s" % (netlist, ", ".join(left)))


# SIMULATION BUILD
def build_bench(netlist, out, jobs):
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        bench = json.load(handle)["bench"]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = cell_models(kit, out)
    check_sequential_models(cells, netlist)
    sources = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), cells,
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
               netlist] + [os.path.join(REPOSITORY, name) for name in bench["files"]] + \
              [os.path.join(REPOSITORY, "scripts", "power_window.sv")]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError("missing %s" % path)
    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "vcap_power")
    # Most nets and instances of the netlist have names that begin with an underscore, which
    # Verilator leaves out of the dump unless told.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--top-module", bench["top"], "-j", str(jobs), "--build-jobs", str(jobs),
               "--Mdir", objects, "-o", "vcap_power"] + sources
    stamp = os.path.join(objects, "inputs.sha256")
    key = digest(sources, " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return binary, 0.0
    start = time.time()
    run(command, os.path.join(out, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(key)
    return binary, time.time() - start


# SIMULATION RUNS
def simulate(binary, name, length, out, timeout):
    workload = WORKLOADS[name]
    vcd = os.path.join(out, name + ".vcd")
    log = os.path.join(out, name + ".sim.log")
    command = [binary, "+test=%s" % workload.get("test", name), "+power_vcd=%s" % vcd,
               "+power_anchor=%s" % workload["anchor"], "+power_offset=%d" % workload["offset"],
               "+power_length=%d" % length,
               "+period_ns=%g" % CORE_PERIOD_NS]
    start = time.time()
    run(command, log, timeout=timeout)
    seconds = time.time() - start
    figures = {}
    with open(log) as handle:
        for line in handle:
            if "BENCH ERROR" in line or "BENCH FAIL" in line or "POWER ERROR" in line:
                raise CheckError("%s: %s" % (log, line.strip()))
            match = re.match(r"POWER (start_ns|end_ns|errors) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    for key in ("start_ns", "end_ns", "errors"):
        if key not in figures:
            raise CheckError("%s has no POWER %s line" % (log, key))
    if figures["errors"] != 0:
        raise CheckError("%s: %d bench errors before the end of the window" % (log, figures["errors"]))
    return vcd, figures["start_ns"], figures["end_ns"], seconds


# VCD TO SAIF
# The dump holds the ports of every instance under vcap_tb.dut, named as in the database, so
# that each becomes a pin in read_saif. Cell-internal nets (lower case in the kit's models)
# and deeper scopes are dropped, as are the nets of the top level that are no ports.
PIN_NAME = re.compile(r"^[A-Z][A-Z0-9_]*$")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def netlist_ports(netlist):
    ports = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if match:
                ports.add(match.group(2))
    if not ports:
        raise CheckError("%s declares no ports" % netlist)
    return ports


def vcd_to_saif(vcd, saif, start_ns, end_ns, ports):
    signals = {}            # id -> list of (instance, name, width)
    scope = []
    scale = None
    with open(vcd) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$timescale":
                match = re.match(r"(\d+)\s*(fs|ps|ns|us)", " ".join(fields[1:-1]))
                if match is None:
                    raise CheckError("%s: cannot read the timescale '%s'" % (vcd, line.strip()))
                scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                width, code, name = int(fields[2]), fields[3], fields[4]
                if scope[:2] != ["vcap_tb", "dut"]:
                    continue
                if len(scope) == 2 and name in ports:
                    signals.setdefault(code, []).append(("", name, width))
                elif len(scope) == 3 and PIN_NAME.match(name):
                    signals.setdefault(code, []).append((scope[2], name, width))
            elif fields[0] == "$enddefinitions":
                break
        if scale is None:
            raise CheckError("%s has no timescale" % vcd)
        if not signals:
            raise CheckError("%s holds no port of vcap_tb.dut" % vcd)

        # Counting per bit: the value, the time of its last rise, the time high and the toggles.
        widths = {code: entries[0][2] for code, entries in signals.items()}
        value = {code: None for code in signals}
        rise = {code: [0] * width for code, width in widths.items()}
        high = {code: [0] * width for code, width in widths.items()}
        toggles = {code: [0] * width for code, width in widths.items()}
        start = round(start_ns * 1000.0 / scale)
        end = round(end_ns * 1000.0 / scale)
        now = None
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > end:
                    raise CheckError("%s runs to %d, past the window end %d" % (vcd, now, end))
                continue
            if head in "01":
                code, bits = line[1:].strip(), head
            elif head == "b":
                bits, code = line[1:].split()
            elif head in "$rs" or line.strip() == "":
                continue
            else:
                raise CheckError("%s: cannot read '%s'" % (vcd, line.strip()))
            if code not in value:
                continue
            if now is None or now < start:
                raise CheckError("%s: value change before the window start" % vcd)
            width = widths[code]
            new = int(bits, 2)
            old = value[code]
            value[code] = new
            if old is None or old == new:
                if old is None:
                    for bit in range(width):
                        if (new >> bit) & 1:
                            rise[code][bit] = now
                continue
            changed = old ^ new
            for bit in range(width):
                if (changed >> bit) & 1:
                    toggles[code][bit] += 1
                    if (new >> bit) & 1:
                        rise[code][bit] = now
                    else:
                        high[code][bit] += now - rise[code][bit]

    missing = [code for code, bits in value.items() if bits is None]
    if missing:
        raise CheckError("%s: %d signals have no value in the window" % (vcd, len(missing)))
    duration = end - start
    instances = {}
    enables = {}
    for code, entries in signals.items():
        for bit in range(widths[code]):
            if (value[code] >> bit) & 1:
                high[code][bit] += end - rise[code][bit]
            t1 = high[code][bit]
            for instance, name, width in entries:
                pin = name if width == 1 else "%s[%d]" % (name, bit)
                instances.setdefault(instance, []).append("(%s (T0 %d) (T1 %d) (TC %d))"
                                                          % (pin, duration - t1, t1, toggles[code][bit]))
                if name in ("A_MEN", "A_WEN", "A_REN"):
                    enables.setdefault(instance, {})[name] = t1

    # flow/power.tcl holds each macro's MEN at a duty of 1, which is exact only while MEN is high
    # in exactly the cycles in which WEN or REN is.
    for instance, times in enables.items():
        if len(times) != 3 or abs(times["A_MEN"] - times["A_WEN"] - times["A_REN"]) > 0.01 * duration:
            raise CheckError("%s: %s has MEN high outside its reads and writes (%s)" % (vcd, instance, times))
    if len(enables) != 12:
        raise CheckError("%s holds the enables of %d macros, not 12" % (vcd, len(enables)))
    with open(saif, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     '(PROGRAM_NAME "power_workloads.py")\n(DIVIDER / )\n(TIMESCALE %d %s)\n(DURATION %d)\n'
                     % (scale, "ps", duration))
        handle.write("(INSTANCE vcap_tb\n (INSTANCE dut\n")
        handle.write("  (NET\n%s\n  )\n" % "\n".join("   " + item for item in instances.pop("", [])))
        for instance in sorted(instances):
            handle.write("  (INSTANCE %s\n   (NET\n%s\n   )\n  )\n"
                         % (instance, "\n".join("    " + item for item in instances[instance])))
        handle.write(" )\n)\n)\n")
    return sum(len(items) for items in instances.values())


# POWER
def power(name, database, saif, spef, out, timeout):
    report = os.path.join(out, name + ".power.rpt")
    environment = dict(os.environ, POWER_DATABASE=database, POWER_SAIF=saif, POWER_SDC=WORKLOADS[name]["sdc"],
                       POWER_REPORT=report, POWER_WORKLOAD=name)
    if spef:
        environment["POWER_SPEF"] = spef
    else:
        environment.pop("POWER_SPEF", None)
    start = time.time()
    run(["openroad", "-no_init", "-exit", os.path.join(REPOSITORY, "flow", "power.tcl")],
        os.path.join(out, name + ".power.log"), timeout=timeout, environment=environment)
    figures = {}
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise CheckError("%s:%d: cannot read '%s'" % (report, number, line.strip()))
            figures[fields[0]] = fields[1]
    return figures, time.time() - start


# CHECK
def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise CheckError("%s: columns %s, expected %s" % (path, reader.fieldnames, COLUMNS))
        rows = {}
        for number, row in enumerate(reader, 2):
            try:
                rows[row["workload"]] = {key: float(row[key]) for key in COLUMNS[1:]}
            except (TypeError, ValueError):
                raise CheckError("%s:%d: cannot read %s" % (path, number, row))
    return rows


def check(rows):
    failures = []
    for name in WORKLOADS:
        if name not in rows:
            failures.append("no %s workload" % name)
    for name, row in rows.items():
        if row["total_mw"] <= 0 or row["end_ns"] <= row["start_ns"]:
            failures.append("%s has no power or an empty window" % name)
        if row["annotated_pct"] < MIN_ANNOTATED_PCT:
            failures.append("%s annotates %.1f %% of the pins, under %.0f %%"
                            % (name, row["annotated_pct"], MIN_ANNOTATED_PCT))
    if "virus" in rows:
        for name, row in rows.items():
            if name != "virus" and rows["virus"]["total_mw"] <= row["total_mw"]:
                failures.append("virus %.2f mW does not exceed %s %.2f mW"
                                % (rows["virus"]["total_mw"], name, row["total_mw"]))
    return failures


def print_table(rows):
    print("%-12s %10s %10s %9s %9s %9s %9s %9s %10s" % ("workload", "from ns", "to ns", "total", "internal",
                                                       "switching", "leakage", "macro", "annotated"))
    for name, row in rows.items():
        print("%-12s %10.1f %10.1f %9.2f %9.2f %9.2f %9.4f %9.2f %9.1f%%" % (
            name, row["start_ns"], row["end_ns"], row["total_mw"], row["internal_mw"], row["switching_mw"],
            row["leakage_mw"], row["macro_mw"], row["annotated_pct"]))
    print("power in mW at the typical corner (1.20 V, 25 C); annotated: pins with activity from the run")


def finish(rows):
    print_table(rows)
    failures = check(rows)
    for failure in failures:
        print("POWER FAIL %s" % failure)
    if failures:
        return 1
    print("POWER PASS virus %.2f mW over sustained %.2f mW" % (rows["virus"]["total_mw"],
                                                               rows["sustained"]["total_mw"]))
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Power of the virus, sustained and memory-test workloads from gate-level activity.")
    parser.add_argument("--database", help="routed database (default: $BUILD/final.odb)")
    parser.add_argument("--spef", default=os.environ.get("POWER_SPEF"),
                        help="parasitics (default: $POWER_SPEF, else estimated from placement)")
    parser.add_argument("--out", help="output folder (default: $BUILD/power)")
    parser.add_argument("--cycles", type=int, default=600, help="core_clk cycles in each window")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and parallel runs")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each simulation")
    parser.add_argument("--check", metavar="CSV", help="only check an existing table")
    parser.add_argument("--check-models", metavar="NETLIST",
                        help="only check that every sequential cell of a netlist has a nonblocking model")
    arguments = parser.parse_args()

    if arguments.check:
        return finish(read_table(arguments.check))
    if arguments.check_models:
        out = os.path.abspath(arguments.out or os.path.join(os.environ.get("BUILD", "build/vcap"), "power"))
        os.makedirs(out, exist_ok=True)
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        check_sequential_models(cell_models(kit, out), arguments.check_models)
        print("POWER PASS every sequential cell of %s has a nonblocking model" % arguments.check_models)
        return 0

    build = os.environ.get("BUILD", "build/vcap")
    database = os.path.abspath(arguments.database or os.path.join(build, "final.odb"))
    out = os.path.abspath(arguments.out or os.path.join(build, "power"))
    for path in [database] + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise CheckError("missing %s" % path)
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    os.makedirs(out, exist_ok=True)
    started = time.time()

    netlist = write_netlist(database, out)
    binary, build_seconds = build_bench(netlist, out, arguments.jobs)
    print("netlist %s, bench built in %.0f s" % (netlist, build_seconds))

    ports = netlist_ports(netlist)
    rows = {}
    timings = {}
    spef = os.path.abspath(arguments.spef) if arguments.spef else None
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, len(WORKLOADS))) as pool:
        runs = {name: pool.submit(simulate, binary, name, arguments.cycles, out, arguments.timeout)
                for name in WORKLOADS}
        powers = {}
        for name, job in runs.items():
            vcd, start_ns, end_ns, sim_seconds = job.result()
            saif = os.path.join(out, name + ".saif")
            pins = vcd_to_saif(vcd, saif, start_ns, end_ns, ports)
            os.remove(vcd)
            timings[name] = sim_seconds
            print("%s: window %.1f to %.1f ns, simulated in %.0f s, %d instance pins dumped"
                  % (name, start_ns, end_ns, sim_seconds, pins))
            powers[name] = (pool.submit(power, name, database, saif, spef, out, 1800), start_ns, end_ns)
        for name, (job, start_ns, end_ns) in powers.items():
            figures, power_seconds = job.result()
            try:
                annotated, pins = int(figures["annotated_pins"]), int(figures["pins"])
                rows[name] = {"start_ns": start_ns, "end_ns": end_ns,
                              "total_mw": float(figures["total_mw"]), "internal_mw": float(figures["internal_mw"]),
                              "switching_mw": float(figures["switching_mw"]),
                              "leakage_mw": float(figures["leakage_mw"]), "macro_mw": float(figures["macro_mw"]),
                              "annotated_pins": annotated, "pins": pins,
                              "annotated_pct": 100.0 * annotated / pins if pins else 0.0}
            except (KeyError, ValueError) as error:
                raise CheckError("%s: power report incomplete (%s)" % (name, error))

    table = os.path.join(out, "power_workloads.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for name, row in rows.items():
            writer.writerow([name] + ["%.4f" % row[key] if isinstance(row[key], float) else row[key]
                                      for key in COLUMNS[1:]])
    print()
    status = finish(read_table(table))
    print("table %s, simulations %s, total %.0f s" % (
        table, ", ".join("%s %.0f s" % item for item in timings.items()), time.time() - started))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        print("POWER FAIL %s" % error)
        sys.exit(1)
