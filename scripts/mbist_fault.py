#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_workloads import REPOSITORY, CheckError, cell_models, check_sequential_models, digest, run

BENCH = "tests/cases/mbist_fault/mbist_fault_tb.sv"
CASES = "tests/cases/mbist_fault/cases.txt"
BAD_CASES = "tests/cases/mbist_fault/bad.txt"
LIMIT_CYCLES = 32000

# GROUPS
# March C- makes ten accesses a word, so a FIFO pair takes 5,120 cycles and a burst buffer 2,560.
# Every group starts with a write pass of at least 256 cycles. A mismatch reaches mbist_fail a
# few cycles after its read, so a rise is counted to the last group that had begun reading.
GROUP_CYCLES = [5120] * 5 + [2560] * 2
FIRST_READ = 256

# SITES
# The bench has one fault site on a 512x32 macro and one on a 256x64 macro.
SITES = {
    "fifo": {"pattern": re.compile(r"u_fifo_\d\.u_sram\.u_macro$"), "cell": "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "words": 512, "bits": 32, "default": "u_fifo_0.u_sram.u_macro"},
    "buffer": {"pattern": re.compile(r"u_packer_[01]\.u_buffer\.u_macro$"), "cell": "RM_IHPSG13_1P_256x64_c2_bm_bist",
               "words": 256, "bits": 64, "default": "u_packer_0.u_buffer.u_macro"},
}
CORE = "i_SRAM_1P_behavioral_bm_bist"
FAULTS = {"none": [], "stuck": ["word", "bit", "value"], "coupling": ["aggressor", "word", "bit", "value"],
          "decoder": ["aggressor", "word"]}
RESULT = re.compile(r"MBIST RESULT done (-?\d+) fail (-?\d+) fail_at_done (\d) held (\d) injections (\d+)")


def group_of(cycle):
    found = None
    start = 0
    for group, length in enumerate(GROUP_CYCLES):
        if cycle >= start + FIRST_READ:
            found = group
        start += length
    return found


# CASES
def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            where = "%s:%d" % (path, number)
            case = {}
            for field in line.split():
                key, separator, value = field.partition("=")
                if not separator or key in case:
                    raise CheckError("%s: cannot read '%s'" % (where, field))
                case[key] = value
            fault = case.get("fault")
            if "name" not in case or fault not in FAULTS or case.get("expect") not in ("pass", "fail"):
                raise CheckError("%s: needs name, fault (%s) and expect (pass or fail)" % (where, ", ".join(FAULTS)))
            keys = {"name", "fault", "expect"} | set(FAULTS[fault])
            if fault != "none":
                keys.add("macro")
            if case["expect"] == "fail":
                keys.add("group")
            if set(case) != keys:
                raise CheckError("%s: fields %s, expected %s" % (where, " ".join(sorted(case)), " ".join(sorted(keys))))
            try:
                for key in ("word", "bit", "value", "aggressor", "group"):
                    if key in case:
                        case[key] = int(case[key])
            except ValueError:
                raise CheckError("%s: %s is no number" % (where, key))
            if fault != "none":
                case["site"] = next((site for site, kind in SITES.items() if kind["pattern"].match(case["macro"])),
                                    None)
                if case["site"] is None:
                    raise CheckError("%s: %s is no line FIFO or burst buffer macro" % (where, case["macro"]))
                kind = SITES[case["site"]]
                if not all(0 <= case.get(key, 0) < kind["words"] for key in ("word", "aggressor")) or \
                        not 0 <= case.get("bit", 0) < kind["bits"] or case.get("value", 0) not in (0, 1):
                    raise CheckError("%s: word, bit or value outside a %dx%d macro" % (where, kind["words"],
                                                                                     kind["bits"]))
            if "group" in case and not 0 <= case["group"] < len(GROUP_CYCLES):
                raise CheckError("%s: no group %d" % (where, case["group"]))
            cases.append(case)
    if not cases:
        raise CheckError("%s holds no case" % path)
    names = [case["name"] for case in cases]
    if len(set(names)) != len(names):
        raise CheckError("%s: case names repeat" % path)
    return cases


def site_macros(cases):
    macros = {}
    for site, kind in SITES.items():
        chosen = {case["macro"] for case in cases if case.get("site") == site}
        if len(chosen) > 1:
            raise CheckError("faults on %s, but the bench has a single %s site" % (" and ".join(sorted(chosen)), site))
        macros[site] = chosen.pop() if chosen else kind["default"]
    return macros


def describe(case):
    if case["fault"] == "none":
        return "no fault"
    if case["fault"] == "stuck":
        return "%s stuck-at-%d at word %d bit %d" % (case["macro"], case["value"], case["word"], case["bit"])
    if case["fault"] == "coupling":
        return "%s word %d bit %d set to %d by a rising write to word %d" % (
            case["macro"], case["word"], case["bit"], case["value"], case["aggressor"])
    return "%s writes to word %d also land in word %d" % (case["macro"], case["aggressor"], case["word"])


# BUILD
# The RTL wrappers and the netlist name each macro by the same path, but the netlist is flat and
# keeps it as one escaped identifier.
def check_netlist_macros(netlist, macros):
    wanted = {"\\%s " % macro: SITES[site]["cell"] for site, macro in macros.items()}
    found = set()
    with open(netlist) as handle:
        for line in handle:
            for name, cell in wanted.items():
                if name in line and line.split()[0] == cell:
                    found.add(name)
    missing = [name.strip() for name in wanted if name not in found]
    if missing:
        raise CheckError("%s has no macro instance %s" % (netlist, ", ".join(missing)))


def build(view, netlist, macros, out, jobs):
    os.makedirs(out, exist_ok=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    include = os.path.join(out, "mbist_fault_sites.svh")
    with open(include, "w") as handle:
        for site, macro in macros.items():
            path = "dut.%s.%s" % (macro, CORE) if view == "rtl" else "dut.\\%s .%s" % (macro, CORE)
            handle.write("`define %s_CORE %s\n" % (site.upper(), path))
    if view == "rtl":
        with open(os.path.join(REPOSITORY, "design.json")) as handle:
            design = [os.path.join(REPOSITORY, name) for name in json.load(handle)["files"]]
    else:
        check_netlist_macros(netlist, macros)
        design = [netlist]
    cells = cell_models(kit, out)
    if view != "rtl":
        check_sequential_models(cells, netlist)
    sources = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), cells,
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")] + design + \
              [os.path.join(REPOSITORY, BENCH)]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError("missing %s" % path)

    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "mbist_fault")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--top-module", "mbist_fault_tb", "-I" + out, "-j", str(jobs), "--build-jobs", str(jobs),
               "--Mdir", objects, "-o", "mbist_fault"] + sources
    stamp = os.path.join(objects, "inputs.sha256")
    key = digest(sources + [include], " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return binary, 0.0
    start = time.time()
    run(command, os.path.join(out, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(key)
    return binary, time.time() - start


# RUNS
def simulate(binary, case, out, timeout):
    log = os.path.join(out, case["name"] + ".log")
    command = [binary, "+fault=%s" % case["fault"]]
    if case["fault"] != "none":
        command.append("+site=%s" % case["site"])
    for key in ("word", "bit", "value", "aggressor"):
        if key in case:
            command.append("+%s=%d" % (key, case[key]))
    start = time.time()
    run(command, log, timeout=timeout)
    with open(log) as handle:
        results = [RESULT.search(line) for line in handle]
    results = [match for match in results if match]
    if len(results) != 1:
        raise CheckError("%s holds %d result lines, expected 1" % (log, len(results)))
    done, fail, fail_at_done, held, injections = map(int, results[0].groups())
    return {"done": done, "fail": fail, "fail_at_done": fail_at_done, "held": held, "injections": injections,
            "seconds": time.time() - start}


def judge(case, result):
    problems = []
    if result["done"] < 0:
        problems.append("mbist_done did not rise within %d cycles" % LIMIT_CYCLES)
    elif not result["held"]:
        problems.append("mbist_done or mbist_fail changed after mbist_done rose")
    if case["expect"] == "pass":
        if result["fail"] >= 0:
            problems.append("mbist_fail rose at cycle %d (group %s)" % (result["fail"], group_of(result["fail"])))
        return problems
    if case["fault"] != "none" and result["injections"] == 0:
        problems.append("the fault never changed the array")
    if result["fail"] < 0:
        problems.append("mbist_fail stayed low")
        return problems
    if result["done"] >= 0 and not result["fail_at_done"]:
        problems.append("mbist_fail low when mbist_done rose")
    group = group_of(result["fail"])
    if group != case["group"]:
        problems.append("mbist_fail rose at cycle %d, in group %s, not %d" % (result["fail"], group, case["group"]))
    return problems


def report(view, case, result):
    if result is None or isinstance(result, CheckError):
        problems = [str(result) if result else "not run"]
        outcome = ""
    else:
        problems = judge(case, result)
        if result["fail"] >= 0:
            outcome = "mbist_fail at cycle %d (group %s), " % (result["fail"], group_of(result["fail"]))
        else:
            outcome = "mbist_fail low, "
        outcome += "mbist_done at cycle %d, %d %s" % (result["done"], result["injections"],
                                                    "injection" if result["injections"] == 1 else "injections")
    expected = "pass" if case["expect"] == "pass" else "fail in group %d" % case["group"]
    if problems:
        print("MBIST FAULT MISS %s %s: %s, expected %s: %s" % (view, case["name"], describe(case), expected,
                                                             "; ".join(problems)))
        return False
    print("MBIST FAULT PASS %s %s: %s, %s" % (view, case["name"], describe(case), outcome))
    return True


def main():
    parser = argparse.ArgumentParser(description="Memory BIST runs with faults planted in the macros' arrays.")
    parser.add_argument("--cases", help="case file (default: %s, with --bad %s)" % (CASES, BAD_CASES))
    parser.add_argument("--bad", action="store_true", help="run the cases that must miss, on the RTL alone")
    parser.add_argument("--views", help="rtl, netlist or both, comma-separated (default: both, with --bad rtl)")
    parser.add_argument("--netlist", help="final netlist (default: $BUILD/final.v)")
    parser.add_argument("--out", help="output folder (default: $BUILD/mbist_fault)")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs and parallel runs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    arguments = parser.parse_args()

    build_folder = os.environ.get("BUILD", "build/vcap")
    cases_path = arguments.cases or (BAD_CASES if arguments.bad else CASES)
    views = (arguments.views or ("rtl" if arguments.bad else "rtl,netlist")).split(",")
    if not views or any(view not in ("rtl", "netlist") for view in views):
        raise CheckError("views must be rtl, netlist or both")
    netlist = os.path.realpath(arguments.netlist or os.path.join(build_folder, "final.v"))
    out = os.path.realpath(arguments.out or os.path.join(build_folder, "mbist_fault"))
    if "netlist" in views and not os.path.isfile(netlist):
        raise CheckError("missing %s" % netlist)
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    cases = read_cases(os.path.join(REPOSITORY, cases_path))
    macros = site_macros(cases)

    passed = 0
    for view in views:
        folder = os.path.join(out, view)
        binary, seconds = build(view, netlist, macros, folder, arguments.jobs)
        print("%s: bench built in %.0f s%s" % (view, seconds, ", netlist %s" % netlist if view == "netlist" else ""))
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(simulate, binary, case, folder, arguments.timeout) for case in cases]
            for case, job in zip(cases, jobs):
                try:
                    result = job.result()
                except CheckError as error:
                    result = error
                passed += report(view, case, result)
    total = len(cases) * len(views)
    print("MBIST FAULT %s %d of %d cases as expected, %s" % ("PASS" if passed == total else "FAIL", passed, total,
                                                             cases_path))
    return 0 if passed == total else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        print("MBIST FAULT FAIL %s" % error)
        sys.exit(1)
