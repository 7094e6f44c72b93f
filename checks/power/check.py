#!/usr/bin/env python3
# Idle against full-load power of the routed netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from saif_pins import translate  # noqa: E402

KIT_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SCOPE = "edc_tb.dut"


def say(text):
    print(f"power-check: {text}", flush=True)


def run_all(jobs):
    # Start every job, then wait for them in turn
    started = []
    for name, arguments, log_path in jobs:
        log = open(log_path, "w")
        log.write(" ".join(arguments) + "\n")
        log.flush()
        started.append((name, subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT), log, log_path))
    results = {}
    for name, process, log, log_path in started:
        status = process.wait()
        log.close()
        results[name] = (status, open(log_path).read().splitlines())
    return results


def figure(lines, name):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    return float(values[-1]) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--window-simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench-root", default=".")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest(args)
    for option, command in (("--simulator", args.simulator), ("--window-simulator", args.window_simulator)):
        if not command.strip():
            sys.exit(f"power-check: no command given for {option}")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # List the kit's cell models, the SRAM models, the netlist and the bench
    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    kit = os.path.join(os.environ["PDK_ROOT"], KIT_MODELS)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as listing:
        listing.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        listing.write(f"{kit}/primitives.v\n{kit}/sky130_fd_sc_hd.v\n")
        for master in design["macros"]:
            listing.write(os.path.join(args.bench_root, "tb", "models", f"{master}.sv") + "\n")
        listing.write(args.netlist + "\n")
        for source in design["bench"]["files"]:
            listing.write(os.path.join(args.bench_root, source) + "\n")
    bench = ["-f", files, "--top", design["bench"]["top"], f"+period_ns={period}",
             "+cases=" + os.path.join(args.bench_root, "tests", "cases")]

    # Run both tests whole on the netlist, to see them pass and to find the windows
    say(f"running test=workload and test=idle on {args.netlist}, zero delay, clk at {period} ns")
    jobs = [(test, shlex.split(args.simulator) + bench + [f"+test={test}"], os.path.join(args.out, f"{test}.log"))
            for test in ("workload", "idle")]
    results = run_all(jobs)
    for test, (status, lines) in results.items():
        passed = status == 0 and lines and any(line == "BENCH PASS" for line in lines) \
            and not any(line.startswith("BENCH FAIL") for line in lines)
        say(f"test={test}: {'BENCH PASS' if passed else 'FAILED'} (exit {status}, log {args.out}/{test}.log)")
        if not passed:
            say("FAIL: the bench must pass on the netlist before its activity is used")
            sys.exit(1)

    # Take the full-load window from the first to the end of the last back-to-back line
    lines = results["workload"][1]
    span = [re.search(r"(\d+) lines from cycle (\d+) to (\d+)", line) for line in lines]
    span = [match for match in span if match]
    line_cycles = figure(lines, "line_cycles")
    if not span or line_cycles is None:
        say("FAIL: the workload run printed no line span or line_cycles")
        sys.exit(1)
    first, last = int(span[-1].group(2)), int(span[-1].group(3))
    windows = {"workload": (first * period, (last + line_cycles) * period)}

    # Take the idle window that the bench prints
    lines = results["idle"][1]
    idle_start, idle_end = figure(lines, "idle_start_ns"), figure(lines, "idle_end_ns")
    if idle_start is None or idle_end is None or idle_end <= idle_start:
        say("FAIL: the idle run printed no idle window")
        sys.exit(1)
    windows["idle"] = (idle_start, idle_end)
    for test, (begin, end) in windows.items():
        say(f"{test} window {begin:.0f} to {end:.0f} ns ({(end - begin) / 1000:.1f} us)")

    # Record the activity of the dut over each window
    say("recording activity over both windows")
    jobs = []
    for test, (begin, end) in windows.items():
        saif = os.path.join(args.out, f"{test}_nets.saif")
        jobs.append((test, shlex.split(args.window_simulator) + [saif, SCOPE, f"{begin:.3f}", f"{end:.3f}"]
                     + bench + [f"+test={test}"], os.path.join(args.out, f"{test}_window.log")))
    results = run_all(jobs)
    for test, (status, lines) in results.items():
        if status != 0:
            say(f"FAIL: the {test} window run failed (exit {status}, log {args.out}/{test}_window.log)")
            sys.exit(1)

    # Copy net activity to the cell pins, for OpenROAD
    saifs = {}
    for test, (begin, end) in windows.items():
        saifs[test] = os.path.join(args.out, f"{test}_pins.saif")
        try:
            result = translate(args.netlist, os.path.join(args.out, f"{test}_nets.saif"), saifs[test],
                               SCOPE.replace(".", "/"))
        except ValueError as problem:
            say(f"FAIL: {problem}")
            sys.exit(1)
        expected_ps = round((end - begin) * 1000)
        if abs(result["duration_ps"] - expected_ps) > 1000:
            say(f"FAIL: the {test} activity lasts {result['duration_ps']} ps, the window {expected_ps} ps")
            sys.exit(1)
        found = result["pins"] - len(result["missing"])
        say(f"{test}: {result['nets']} nets, {found} of {result['pins']} standard-cell pins with activity")
    say(f"simulation done after {time.time() - start:.0f} s")

    # Compute both powers and their ratio
    status, lines = power(args.def_file, saifs["workload"], saifs["idle"], os.path.join(args.out, "power.log"))
    say(f"done after {time.time() - start:.0f} s, log in {args.out}/power.log")
    sys.exit(0 if status == 0 else 1)


def power(def_file, workload_saif, idle_saif, log_path):
    environment = dict(os.environ, POWER_DEF=def_file, POWER_SCOPE=SCOPE.replace(".", "/"),
                       POWER_WORKLOAD_SAIF=workload_saif, POWER_IDLE_SAIF=idle_saif)
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["openroad", "-no_init", "-threads", "2", "-exit", "checks/power/power.tcl"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("power-check:", "Error", "[ERROR")):
                print(line.rstrip(), flush=True)
        status = process.wait()
    return status, lines


# Feed a busy idle window and a thin idle activity file, and expect each to fail
def selftest(args):
    saifs = {test: os.path.join(args.out, f"{test}_pins.saif") for test in ("workload", "idle")}
    for path in saifs.values():
        if not os.path.isfile(path):
            sys.exit(f"power-check: self-test: {path} is missing, so run the check first")

    # Drop every other cell from the idle activity
    thin = os.path.join(args.out, "idle_thin.saif")
    text = open(saifs["idle"]).read()
    blocks = list(re.finditer(r"\(INSTANCE [^\n]+\n\(NET\n.*?\n\)\n\)\n", text, re.S))
    with open(thin, "w") as out:
        out.write(text[:blocks[0].start()])
        out.write("".join(block.group(0) for block in blocks[::2]))
        out.write(text[blocks[-1].end():])

    cases = [("the workload's activity as the idle window's", saifs["workload"], r"power-check: idle .* limit .*FAIL$"),
             ("half of the cells missing from the idle activity", thin,
              r"power-check: idle .* pins annotated .*FAIL$")]
    caught = 0
    for number, (name, idle_saif, expected) in enumerate(cases, start=1):
        say(f"self-test: {name}")
        log_path = os.path.join(args.out, f"selftest{number}.log")
        status, lines = power(args.def_file, saifs["workload"], idle_saif, log_path)
        matched = [line for line in lines if re.match(expected, line)]
        if status != 0 and matched:
            caught += 1
            say(f"self-test: {name}: failed as expected: {matched[0]}")
        else:
            say(f"self-test: {name}: NOT CAUGHT (exit {status}, see {log_path})")
    say(f"self-test: {caught} of {len(cases)} faults caught")
    say("self-test PASS" if caught == len(cases) else "self-test FAIL")
    sys.exit(0 if caught == len(cases) else 1)


if __name__ == "__main__":
    main()
