#!/usr/bin/env python3
"""Test runs on a copy of the RTL with one fault"""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.dont_write_bytecode = True

import run_checks  # noqa: E402

FOUR_STATE_TOP = "reset_x_tb"


def report(text):
    print("test-faults: " + text, flush=True)


def copy_design(design, folder):
    """Copy the RTL files of design.json into the fault's folder, with their paths."""
    for source in design["files"]:
        target = os.path.join(folder, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(os.path.join(ROOT, source), target)


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder, "-i", patch],
                            capture_output=True, text=True)
    if result.returncode != 0:
        report("error: %s does not apply: %s" % (os.path.basename(patch),
                                                 (result.stdout + result.stderr).strip()))
        return False
    return True


def bench_run(design, folder, plusargs, jobs, seconds):
    """Build the bench on the patched RTL and run one set of plusargs; return the log
    and whether the run failed."""
    out = os.path.join(folder, "bench")
    os.makedirs(out, exist_ok=True)
    executable = run_checks.build(design, folder, out, jobs)
    if executable is None:
        return None, False
    outcome = run_checks.run(executable, plusargs, design["clocks"][0]["period_ns"], out, seconds)
    report("%s: %s" % (plusargs, "; ".join(outcome["problems"]) or "pass"))
    return outcome["log"], bool(outcome["problems"])


def four_state_run(design, folder, simulator, seconds):
    """Run the four-state reset bench on the patched RTL."""
    out = os.path.join(folder, "four_state")
    os.makedirs(out, exist_ok=True)
    files = [os.path.join(folder, source) for source in design["files"]]
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    files += [os.path.join(ROOT, "tb", FOUR_STATE_TOP + ".sv")]
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(out, "run.log")
    report("four-state run of %s" % FOUR_STATE_TOP)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(simulator.split() + ["-f", listing, "--top", FOUR_STATE_TOP], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log) as handle:
        text = handle.read()
    failed = code != 0 or "BENCH PASS" not in text.splitlines()
    failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    report("%s: %s" % (FOUR_STATE_TOP, failures[0] if failures else ("exit %s" % code if failed else "pass")))
    return log, failed


def main():
    parser = argparse.ArgumentParser(
        description="Apply a fault to a copy of the RTL and see each run catch it")
    parser.add_argument("--fault", required=True, help="name of the patch in tests/faults, without .patch")
    parser.add_argument("--run", action="append", required=True,
                        help="'four-state' or the plusargs of a bench run, once per run")
    parser.add_argument("--expect", action="append", required=True,
                        help="text that the failing run must print, once per --run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "test-faults"), help="build folder")
    parser.add_argument("--simulator", help="four-state simulator command")
    parser.add_argument("--jobs", type=int, default=4, help="threads of the bench build")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one run")
    arguments = parser.parse_args()
    if len(arguments.run) != len(arguments.expect):
        parser.error("give one --expect for each --run")
    if "four-state" in arguments.run and not arguments.simulator:
        parser.error("a four-state run needs --simulator")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    patch = os.path.join(HERE, arguments.fault + ".patch")
    folder = os.path.join(os.path.abspath(arguments.out), arguments.fault)

    # copy and patch the RTL
    shutil.rmtree(folder, ignore_errors=True)
    report("%s: RTL copied to %s" % (arguments.fault, folder))
    copy_design(design, folder)
    if not os.path.exists(patch) or not apply_patch(patch, folder):
        report("error: %s: no patched RTL" % arguments.fault)
        return 1

    # run each test and judge it by its own message
    missed = []
    for run, message in zip(arguments.run, arguments.expect):
        if run == "four-state":
            log, failed = four_state_run(design, folder, arguments.simulator, arguments.seconds)
        else:
            log, failed = bench_run(design, folder, run, arguments.jobs, arguments.seconds)
        if log is None:
            report("error: %s: the bench did not build" % arguments.fault)
            missed.append(run)
            continue
        with open(log) as handle:
            found = message in handle.read()
        caught = failed and found
        report("%s: %s %s (%s)" % (arguments.fault, run, "caught" if caught else "missed", log))
        if not caught:
            if failed:
                report("error: the run failed without printing '%s'" % message)
            missed.append(run)
    if missed:
        report("failed: %s missed by %s" % (arguments.fault, ", ".join(missed)))
        return 1
    report("%s caught by every run" % arguments.fault)
    return 0


if __name__ == "__main__":
    sys.exit(main())
