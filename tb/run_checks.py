#!/usr/bin/env python3
"""Bench runs with the bound design checks"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

CHECK_LINES = {
    "stack": re.compile(r"checks: grower stack reads past entry 62: (\d+) \(first at cycle (-?\d+)\), "
                        r"used (\d+) \(first at cycle (-?\d+)\)"),
    "section": re.compile(r"checks: predictor section reads past entry 2: (\d+) \(first at cycle (-?\d+)\), "
                          r"used (\d+) \(first at cycle (-?\d+)\)"),
    "starts": re.compile(r"checks: neighbours beside a scan start: (\d+) steps, (\d+) search words"),
    "idle": re.compile(r"checks: gated clocks in the idle window: (\d+) cycles, (\d+) gates, (\d+) edges"),
    "marks": re.compile(r"checks: visited marks: (\d+) bytes checked, (\d+) changed other bits"),
}

# Faults for the self-test: file, text and its replacement, the run, and the
# message of the check that must catch it
FAULTS = [
    ("region_grower.sv", "below_less    <= (below == 6'd0) ? 6'd0 : below - 6'd1;",
     "below_less    <= below;", "+test=rescan", "a pop takes a stack word read from entry 63"),
    ("contour_predictor.sv", "if (section == 2'd2) begin", "if (section == 2'd3) begin",
     "+test=workload", "uses section_value[3]"),
    ("strip_proc.sv", "down_joined <= !strip_starts[5'(step_line + 5'd1)];", "down_joined <= 1'b1;",
     "+test=commits +commit_case=closing", "takes neighbours across the scan start below"),
    ("line_store.sv", ".enable  (sequencer_active | win_valid),", ".enable  (1'b1),",
     "+test=idle", "gated clock runs in the idle window"),
    ("strip_proc.sv", "proc_wdata0[32*b +: 32] = bank_side[32*b +: 32] | VISITED;",
     "proc_wdata0[32*b +: 32] = bank_word[32*b +: 32] | VISITED;", "+test=workload", "changes its other bits"),
    ("strip_proc.sv", "crack_record[2]     = 1'b1;", "crack_record[2]     = 1'b0;",
     "+test=stress +stress_case=strips,split_crack,cross_cracks", "below CRACK_MIN_LENGTH"),
]

# Runs of the bench built at two lanes
TWO_LANE_RUNS = ["+test=scans +scans_case=short_behind_1"]
LANES_DEFAULT = "parameter int LANES = 4"


def report(text):
    print("checks: " + text, flush=True)


def lanes_tree(design, rtl_root, folder, lanes):
    """Copy the RTL with the top's LANES default changed, and return the copy.

    The bench instantiates the design without parameters, so that it also runs on a
    netlist, and the lane count therefore has to be the default of the copy.
    """
    tree = os.path.join(folder, "rtl_lanes%d" % lanes)
    shutil.rmtree(tree, ignore_errors=True)
    for source in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(tree, source)), exist_ok=True)
        shutil.copy(os.path.join(rtl_root, source), os.path.join(tree, source))
    top = [os.path.join(tree, source) for source in design["files"]
           if os.path.basename(source) == design["top"] + ".sv"]
    if len(top) != 1:
        report("error: no file of the top %s in design.json" % design["top"])
        return None
    with open(top[0]) as handle:
        code = handle.read()
    if code.count(LANES_DEFAULT) != 1:
        report("error: '%s' is not in %s once" % (LANES_DEFAULT, os.path.basename(top[0])))
        return None
    with open(top[0], "w") as handle:
        handle.write(code.replace(LANES_DEFAULT, "parameter int LANES = %d" % lanes))
    report("RTL copied to %s with LANES = %d" % (tree, lanes))
    return tree


def build(design, rtl_root, folder, jobs):
    """Build the bench with the checks bound in, and return the executable."""
    bench = design["bench"]
    sources = [os.path.join(rtl_root, name) for name in design["files"]]
    sources += sorted(glob.glob(os.path.join(HERE, "models", "*.sv")))
    sources += [os.path.join(HERE, "bind_checks.sv")]
    sources += [os.path.join(ROOT, name) for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", bench["top"],
               "-Mdir", os.path.join(folder, "obj"), "-o", bench["top"]] + sources
    log = os.path.join(folder, "build.log")
    report("building %s from %s" % (bench["top"], rtl_root))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        report("error: the build failed, see %s" % log)
        return None
    return os.path.join(folder, "obj", bench["top"])


def run(executable, plusargs, period, folder, seconds, lanes=4):
    """Run one set of plusargs from the repository root and judge its log."""
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(folder, name.replace("=", "_").replace(",", "_") + ".log")
    extra = ["+lanes=%d" % lanes] if lanes != 4 else []
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([executable] + plusargs.split() + extra + ["+period_ns=%g" % period],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log) as handle:
        text = handle.read()
    outcome = {"name": name, "log": log, "seconds": time.time() - start, "problems": []}
    if code != 0:
        outcome["problems"].append("exit %s" % code)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        failed = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
        outcome["problems"].append(failed[0] if failed else "no BENCH PASS")
    errors = [line for line in text.splitlines() if line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        outcome["problems"].append(errors[0])
    for kind, pattern in CHECK_LINES.items():
        found = pattern.search(text)
        if found is None:
            outcome["problems"].append("no %s check line" % kind)
        else:
            outcome[kind] = [int(value) for value in found.groups()]
    return outcome


def self_test(design, rtl_root, out, jobs, seconds):
    """Build the design with each fault and see its check fail the run."""
    period = design["clocks"][0]["period_ns"]
    missed = []
    for number, (name, text, replacement, plusargs, message) in enumerate(FAULTS, start=1):
        folder = os.path.join(out, "selftest", "%d_%s" % (number, name.split(".")[0]))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        tree = os.path.join(folder, "tree")
        for source in design["files"]:
            os.makedirs(os.path.dirname(os.path.join(tree, source)), exist_ok=True)
            shutil.copy(os.path.join(rtl_root, source), os.path.join(tree, source))
        path = [os.path.join(tree, source) for source in design["files"]
                if os.path.basename(source) == name]
        with open(path[0]) as handle:
            code = handle.read()
        if code.count(text) != 1:
            report("error: self-test: the text to change is not in %s once" % name)
            missed.append(name)
            continue
        with open(path[0], "w") as handle:
            handle.write(code.replace(text, replacement))
        executable = build(design, tree, folder, jobs)
        if executable is None:
            missed.append(name)
            continue
        outcome = run(executable, plusargs, period, folder, seconds)
        with open(outcome["log"]) as handle:
            caught = message in handle.read() and outcome["problems"]
        report("self-test: '%s' in %s %s" % (" ".join(replacement.split()), name,
                                                "caught" if caught else "missed"))
        if not caught:
            missed.append(name)
    return missed


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of design.json with the bound checks")
    parser.add_argument("--rtl", default=ROOT, help="tree that holds the RTL files (default this repository)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks"), help="build and log folder")
    parser.add_argument("--jobs", type=int, default=2, help="threads of the build and runs at once")
    parser.add_argument("--seconds", type=int, default=120, help="time limit of one run")
    parser.add_argument("--only", nargs="*", help="plusargs strings to run instead of the bench list")
    parser.add_argument("--selftest", action="store_true", help="see each check fail on a design fault")
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4,
                        help="lanes of the build; at 2 the two-lane runs are made (default 4)")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    if arguments.selftest:
        missed = self_test(design, os.path.abspath(arguments.rtl), out, arguments.jobs, arguments.seconds)
        if missed:
            report("failed: self-test missed %s" % ", ".join(missed))
            return 1
        report("self-test: every fault caught")
        return 0
    rtl_root = os.path.abspath(arguments.rtl)
    if arguments.lanes != 4:
        rtl_root = lanes_tree(design, rtl_root, out, arguments.lanes)
        if rtl_root is None:
            report("failed: no RTL at %d lanes" % arguments.lanes)
            return 1
    executable = build(design, rtl_root, out, arguments.jobs)
    if executable is None:
        return 1
    period = design["clocks"][0]["period_ns"]
    runs = arguments.only or (design["bench"]["plusargs"] if arguments.lanes == 4 else TWO_LANE_RUNS)

    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, executable, plusargs, period, out, arguments.seconds, arguments.lanes)
                   for plusargs in runs]
        for future in futures:
            outcome = future.result()
            report("%s: %s in %.1f s" % (outcome["name"], "; ".join(outcome["problems"]) or "pass",
                                         outcome["seconds"]))
            outcomes.append(outcome)

    # table of the checks per run
    report("%-16s %-6s %15s %15s %13s %13s %8s" % ("run", "result", "stack read/used", "section read/used",
                                                  "starts step/word", "idle cyc/edge", "marks"))
    steps = 0
    words = 0
    idle_cycles = 0
    marks = 0
    for outcome in outcomes:
        stack = outcome.get("stack", [-1, -1, -1, -1])
        section = outcome.get("section", [-1, -1, -1, -1])
        starts = outcome.get("starts", [0, 0])
        idle = outcome.get("idle", [0, 0, 0])
        marked = outcome.get("marks", [0, 0])
        steps += starts[0]
        words += starts[1]
        idle_cycles += idle[0]
        marks += marked[0]
        report("%-16s %-6s %7d/%-7d %7d/%-7d %6d/%-6d %6d/%-6d %8d" % (
            outcome["name"], "fail" if outcome["problems"] else "pass", stack[0], stack[2],
            section[0], section[2], starts[0], starts[1], idle[0], idle[2], marked[0]))
        for kind, values in (("stack", stack), ("section", section)):
            if values[0] > 0:
                report("%s: first %s read out of range at cycle %d, first use at cycle %d"
                       % (outcome["name"], kind, values[1], values[3]))

    failures = [outcome["name"] for outcome in outcomes if outcome["problems"]]
    if arguments.lanes != 4:
        report("the totals of the bound checks are judged on the four-lane runs")
        if failures:
            report("failed at %d lanes: %s" % (arguments.lanes, ", ".join(failures)))
            return 1
        report("all %d runs pass at %d lanes" % (len(outcomes), arguments.lanes))
        return 0
    if steps == 0 or words == 0:
        report("error: no run had a step and a search beside a scan start, so the neighbour check never ran")
        failures.append("scan start")
    if idle_cycles == 0:
        report("error: no run opened the idle window, so the gated clocks were never checked")
        failures.append("idle window")
    if marks == 0:
        report("error: no run marked a pixel over a known byte, so the visited marks were never checked")
        failures.append("visited marks")
    if failures:
        report("failed: %s" % ", ".join(failures))
        return 1
    report("all %d runs pass with the checks" % len(outcomes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
