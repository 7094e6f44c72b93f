#!/usr/bin/env python3
"""Listed misses of the bench"""

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.dont_write_bytecode = True

import run_checks  # noqa: E402

ERROR_LINE = re.compile(r"^ERROR at [-0-9.]+ ns, cycle -?\d+: (.*)$")
KEY_PREFIX = "known_miss_"


def report(text):
    print("known-misses: " + text, flush=True)


def pending_keys(path):
    """Keys of the rows in the pending file that carry a reason."""
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\S+)  \S", line)
            if found:
                keys.add(found.group(1))
    return keys


def stress_run(executable, design, name, out, seconds):
    """Run one case through the stress test and return its problems and error messages."""
    plusargs = "+test=stress +stress_case=%s" % name
    outcome = run_checks.run(executable, plusargs, design["clocks"][0]["period_ns"], out, seconds)
    with open(outcome["log"]) as handle:
        lines = handle.read().splitlines()
    errors = [found.group(1) for found in map(ERROR_LINE.match, lines) if found]
    outcome["errors"] = errors
    report("%s: run of %.1f s, errors printed: %d (%s)" % (
        name, outcome["seconds"], len(errors), outcome["log"]))
    return outcome


def judge(name, expected, outcome, keys):
    """Return the verdict on one miss and the reason."""
    key = KEY_PREFIX + name
    problems = [problem for problem in outcome["problems"]
                if not problem.startswith("exit ") and not problem.startswith("BENCH FAIL")]
    if not outcome["problems"]:
        return "passes", ("the run passes, so the miss is gone: remove the row %s from signoff/pending "
                          "and the case from the list of misses" % key)
    if problems or not any(problem.startswith("BENCH FAIL") for problem in outcome["problems"]):
        return "other", "the run fails otherwise: %s" % "; ".join(outcome["problems"])
    if outcome["errors"] != expected:
        unexpected = [error for error in outcome["errors"] if error not in expected]
        absent = [error for error in expected if error not in outcome["errors"]]
        first = unexpected[:1] or absent[:1] or ["the same errors in another order"]
        return "other", "the run fails with other errors, %d not listed and %d listed but not printed: %s" % (
            len(unexpected), len(absent), first[0])
    if key not in keys:
        return "no row", "the run fails as listed, but the pending file has no row %s" % key
    return "pending", "FAIL (pending %s), the errors as listed, first: %s" % (key, expected[0])


def self_test(misses, outcomes, pending, passing, out):
    """Feed the judgement a pending file without the rows, errors that cannot match and a
    case that passes, and see each refused for its own reason."""
    caught = []
    folder = os.path.join(out, "selftest")
    os.makedirs(folder, exist_ok=True)

    # pending file without the rows of the misses
    stripped = os.path.join(folder, "pending")
    with open(pending) as source, open(stripped, "w") as target:
        target.writelines(line for line in source if not line.startswith(KEY_PREFIX))
    without = pending_keys(stripped)
    keys = pending_keys(pending)
    for name, expected in misses:
        caught.append(("%s without its row" % name, judge(name, expected, outcomes[name], without), "no row"))

    # an expected error that the bench never prints
    for name, expected in misses:
        wrong = ["record 0 of source 9 differs: never printed"] + expected[1:]
        caught.append(("%s with an error that cannot match" % name, judge(name, wrong, outcomes[name], keys),
                       "other"))

    # a case that the bench passes, listed as a miss
    name, expected = misses[0]
    caught.append(("%s listed as a miss" % passing, judge(passing, expected, outcomes[passing], keys),
                   "passes"))

    missed = 0
    for what, (verdict, reason), wanted in caught:
        refused = verdict == wanted
        report("self-test: %s %s: %s" % (what, "refused" if refused else "NOT REFUSED", reason))
        missed += 0 if refused else 1
    return missed


def main():
    parser = argparse.ArgumentParser(description="Run each listed miss and require it to fail as listed")
    parser.add_argument("--miss", nargs="+", action="append", required=True, metavar=("CASE", "ERROR"),
                        help="case of tests/cases and the error messages that its stress run must print, "
                             "in order, once per miss")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"), help="pending file")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "misses"), help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="threads of the bench build")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one run")
    parser.add_argument("--selftest", metavar="PASSING",
                        help="see bad inputs refused, with PASSING a case that the bench passes")
    arguments = parser.parse_args()
    misses = [(entry[0], entry[1:]) for entry in arguments.miss]
    if any(not expected for name, expected in misses):
        parser.error("give each --miss at least one error message")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # build the bench with the checks bound in
    executable = run_checks.build(design, ROOT, out, arguments.jobs)
    if executable is None:
        report("failed: the bench did not build")
        return 1

    # run every case once
    names = [name for name, expected in misses]
    if arguments.selftest:
        names.append(arguments.selftest)
    outcomes = {name: stress_run(executable, design, name, out, arguments.seconds) for name in names}

    if arguments.selftest:
        missed = self_test(misses, outcomes, arguments.pending, arguments.selftest, out)
        if missed:
            report("failed: self-test, %d bad inputs not refused" % missed)
            return 1
        report("self-test passed, every bad input refused")
        return 0

    # judge each miss
    keys = pending_keys(arguments.pending)
    failures = []
    for name, expected in misses:
        verdict, reason = judge(name, expected, outcomes[name], keys)
        report("%s: %s%s" % (name, "" if verdict == "pending" else "error: ", reason))
        if verdict != "pending":
            failures.append(name)
    if failures:
        report("failed: %s" % ", ".join(failures))
        return 1
    report("%d misses pending, no other miss" % len(misses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
