#!/usr/bin/env python3
# Idle scan-end sweep at four and two lanes

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Gaps, counted from the effective IDLE_CYCLES, that end the scan at the worst and the best pacing
EXPECTED = {4: (5, 5), 2: (6, 9)}
WRONG = {4: (4, 4), 2: (5, 8)}

# IDLE_CYCLES and the last pause before beat 255 of each run
SETTINGS = [(65535, 0), (1500, 0), (16, 5), (100, 0), (0, 0), (15, 0), (17, 0)]
SELFTEST_SETTINGS = [(16, 0), (100, 0)]
PAUSES = range(0, 8)
GAPS = range(2, 13)

TRIAL = re.compile(r"^TRIAL lanes (\d+) idle_cycles (\d+) early (\d+) pause (\d+) pace (\d+) gap (\d+) "
                   r"last_beat (\d+) outcome (ended|continued|unknown)$")
INLINE = re.compile(r"^INLINE lanes (\d+) idle_cycles (\d+) pause (\d+) outcome (ended|continued)$")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"idle-sweep: {text}", flush=True)


def effective(idle_cycles):
    return max(idle_cycles, 16)


def build(lanes, out, jobs):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    folder = os.path.join(out, f"lanes{lanes}")
    os.makedirs(folder, exist_ok=True)
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    sources += sorted(os.path.join(ROOT, "tb", "models", name)
                      for name in os.listdir(os.path.join(ROOT, "tb", "models")) if name.endswith(".sv"))
    sources.append(os.path.join(HERE, "idle_sweep_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", "idle_sweep_tb",
               f"-GLANES={lanes}", "-Mdir", os.path.join(folder, "obj"), "-o", "idle_sweep_tb"] + sources
    say(f"building lanes {lanes} in {folder}")
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            say("FAIL verilator not found")
            return None
    if result.returncode != 0:
        say(f"FAIL build of lanes {lanes}, see {log}")
        return None
    say(f"built lanes {lanes}")
    return os.path.join(folder, "obj", "idle_sweep_tb")


def simulate(executable, lanes, idle_cycles, early_last, out, seconds):
    base = effective(idle_cycles)
    plusargs = [f"+idle_cycles={idle_cycles}", f"+early_last={early_last}",
                f"+pause_first={PAUSES[0]}", f"+pause_last={PAUSES[-1]}",
                f"+gap_first={base + GAPS[0]}", f"+gap_last={base + GAPS[-1]}"]
    log_path = os.path.join(out, f"lanes{lanes}", f"idle{idle_cycles}.log")
    run = {"lanes": lanes, "idle": idle_cycles, "early_last": early_last, "trials": [], "inline": [],
           "problems": [], "log": log_path}
    say(f"lanes {lanes} IDLE_CYCLES {idle_cycles}: running, log {log_path}")

    # Run, and pass each trial on as it comes
    start = time.time()
    passed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen([executable] + plusargs, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(seconds, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            trial = TRIAL.match(line)
            inline = INLINE.match(line)
            if trial:
                values = [int(value) for value in trial.groups()[:7]] + [trial.group(8)]
                run["trials"].append(values)
                _, _, early, pause, pace, gap, _, outcome = values
                say(f"lanes {lanes} IDLE_CYCLES {idle_cycles} early {early} pause {pause} pace {pace} "
                    f"gap {gap} (+{gap - base}): {outcome}")
            elif inline:
                run["inline"].append((int(inline.group(3)), inline.group(4)))
                say(f"lanes {lanes} IDLE_CYCLES {idle_cycles} pauses of {inline.group(3)} inside lines: "
                    f"scan {inline.group(4)}")
            elif line.startswith("TRIAL") or line.startswith("INLINE"):
                run["problems"].append(f"unparsed line '{line}'")
            elif line.startswith("sweep: error") or line.startswith("%Error"):
                say(f"lanes {lanes} IDLE_CYCLES {idle_cycles}: {line}")
            elif line.startswith("SWEEP PASS"):
                passed = True
        code = process.wait()
        timer.cancel()

    # Judge the run itself
    if code != 0:
        run["problems"].append(f"exit {code}" if code > 0 else "killed after the time limit")
    if not passed:
        run["problems"].append("no SWEEP PASS")
    wanted = (early_last + 1) * len(PAUSES) * len(GAPS)
    if len(run["trials"]) != wanted:
        run["problems"].append(f"{len(run['trials'])} trials of {wanted}")
    if len(run["inline"]) != 1 or run["inline"][0][1] != "continued":
        run["problems"].append("pauses inside lines not shown to keep the scan")
    say(f"lanes {lanes} IDLE_CYCLES {idle_cycles}: done in {time.time() - start:.0f} s"
        + (f", {'; '.join(run['problems'])}" if run["problems"] else ""))
    return run


def thresholds(run):
    """Return the first ending gap over the effective IDLE_CYCLES per pause, or a reason."""
    base = effective(run["idle"])
    groups = {}
    for _, _, early, pause, pace, gap, _, outcome in run["trials"]:
        groups.setdefault((early, pause), []).append((gap, outcome, pace))
    found = {}
    for key, trials in sorted(groups.items()):
        trials.sort()
        outcomes = [outcome for _, outcome, _ in trials]
        paces = sorted({pace for _, _, pace in trials})
        if "unknown" in outcomes:
            found[key] = ("unknown outcome", paces)
        elif "ended" not in outcomes or "continued" not in outcomes:
            found[key] = ("no change of outcome in the window", paces)
        else:
            first = outcomes.index("ended")
            if "continued" in outcomes[first:]:
                found[key] = ("a longer gap kept the scan", paces)
            else:
                found[key] = (trials[first][0] - base, paces)
    return found


def judge(runs, expected):
    misses = []
    for run in runs:
        name = f"lanes {run['lanes']} IDLE_CYCLES {run['idle']}"
        for problem in run["problems"]:
            misses.append(f"{name}: {problem}")
        low, high = expected[run["lanes"]]
        offsets = []
        for (early, pause), (offset, _) in thresholds(run).items():
            if isinstance(offset, str):
                misses.append(f"{name} early {early} pause {pause}: {offset}")
                continue
            offsets.append(offset)
            if not low <= offset <= high:
                misses.append(f"{name} early {early} pause {pause}: ends at +{offset}, expected "
                              + (f"+{low}" if low == high else f"+{low} to +{high}"))
        if offsets and (min(offsets) != low or max(offsets) != high):
            misses.append(f"{name}: ends from +{min(offsets)} to +{max(offsets)} over the pauses, "
                          f"expected +{low} to +{high}")
    return misses


def table(runs):
    say("lanes  IDLE_CYCLES  acts as  early  first ending gap over it at pause 0..7 (pace at the last beat)")
    for run in sorted(runs, key=lambda run: (-run["lanes"], run["idle"])):
        found = thresholds(run)
        for early in range(run["early_last"] + 1):
            cells = []
            for pause in PAUSES:
                offset, paces = found.get((early, pause), ("none", []))
                text = f"+{offset}" if isinstance(offset, int) else "?"
                if run["lanes"] == 2:
                    text += "(" + "/".join(str(pace) for pace in paces) + ")"
                cells.append(f"{text:>7}")
            say(f"{run['lanes']:>5}  {run['idle']:>11}  {effective(run['idle']):>7}  {early:>5}  {''.join(cells)}")


def main():
    parser = argparse.ArgumentParser(description="Measure the idle gap that ends a scan at four and two lanes")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "idle-sweep"), help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and runs at once")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of one run")
    parser.add_argument("--selftest", action="store_true",
                        help="judge a short sweep against figures one cycle short, which must fail")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    start = time.time()

    # Build both lane counts
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        builds = {lanes: pool.submit(build, lanes, out, max(1, arguments.jobs // 2)) for lanes in (4, 2)}
        executables = {lanes: future.result() for lanes, future in builds.items()}
    if None in executables.values():
        return 1

    # Run every setting, longest first
    settings = SELFTEST_SETTINGS if arguments.selftest else SETTINGS
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, executables[lanes], lanes, idle_cycles, early_last, out, arguments.seconds)
                   for idle_cycles, early_last in settings for lanes in (2, 4)]
        runs = [future.result() for future in futures]
    table(runs)

    # Compare with the figures
    if arguments.selftest:
        misses = judge(runs, WRONG)
        for miss in misses:
            say(f"self-test: {miss}")
        caught = {lanes for lanes in (4, 2) if any(miss.startswith(f"lanes {lanes} ") for miss in misses)}
        honest = judge(runs, EXPECTED)
        for miss in honest:
            say(f"FAIL {miss}")
        if caught == {4, 2} and not honest:
            say(f"self-test passed: figures one cycle short fail at both lane counts ({time.time() - start:.0f} s)")
            return 0
        say("self-test FAILED: the short figures were not caught at every lane count, or the sweep itself failed")
        return 1
    misses = judge(runs, EXPECTED)
    for miss in misses:
        say(f"FAIL {miss}")
    if misses:
        say(f"{len(misses)} misses ({time.time() - start:.0f} s)")
        return 1
    say(f"all thresholds as specified: +5 at four lanes, +6 to +9 at two ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
