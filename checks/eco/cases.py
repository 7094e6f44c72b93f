#!/usr/bin/env python3
# Release 1.2 records against release 1.1 cases

import argparse
import os
import shutil
import sys
import tempfile

END_LINE = "f" * 32
SOURCES = {1: "strip", 2: "strip", 4: "strip", 3: "notch", 6: "sequencer", 7: "sequencer"}
CRACK = 2
RIDGE_REGISTER = 0x18
CONTROL_REGISTER = 0x01
RIDGE_RESET = 0x00060314

# bits of the 1.2 fields in a crack record: 0.10:2 and 1.18:0
NEW_BITS_0 = 0x7FC
NEW_BITS_1 = 0x7FFFF
REACH_FIRST_BITS = 0x7F0
OPEN_LAST = 1 << 3
OPEN_FIRST = 1 << 2


class CheckError(Exception):
    pass


def say(text):
    print("eco-cases: " + text, flush=True)


def read_expect(path):
    """Records of an expect.hex as (beat0, beat1), up to its end line."""
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    records = []
    ended = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            if ended:
                raise CheckError("%s:%d: record after the end line" % (path, number))
            if len(text) != 32 or any(digit not in "0123456789abcdefABCDEF" for digit in text):
                raise CheckError("%s:%d: expected 32 hex digits, found %r" % (path, number, text))
            if text.lower() == END_LINE:
                ended = True
                continue
            word = int(text, 16)
            beat0 = word & ((1 << 64) - 1)
            if beat0 >> 60 not in SOURCES:
                raise CheckError("%s:%d: record type %d" % (path, number, beat0 >> 60))
            records.append((beat0, word >> 64))
    if not ended:
        raise CheckError("%s has no end line" % path)
    return records


def read_minimums(path):
    """CRACK_MIN_LENGTH of every commit in a config.hex."""
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    ridge = RIDGE_RESET
    minimums = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            if len(text) != 10:
                raise CheckError("%s:%d: expected 10 hex digits" % (path, number))
            word = int(text, 16)
            if word == (1 << 40) - 1:
                break
            if word >> 32 == RIDGE_REGISTER:
                ridge = word & 0xFFFFFFFF
            elif word >> 32 == CONTROL_REGISTER and word & 1:
                minimums.append((ridge >> 16) & 0xFF)
    if not minimums:
        raise CheckError("%s holds no commit" % path)
    return minimums


def by_source(records):
    split = {"sequencer": [], "notch": [], "strip": []}
    for record in records:
        split[SOURCES[record[0] >> 60]].append(record)
    return split


def record_hex(record):
    return "%016x%016x" % (record[1], record[0])


def compare_case(before_folder, after_folder):
    """Counts of unchanged, gained and new records, or a CheckError."""
    before = by_source(read_expect(os.path.join(before_folder, "expect.hex")))
    after = by_source(read_expect(os.path.join(after_folder, "expect.hex")))
    minimums = read_minimums(os.path.join(after_folder, "config.hex"))
    if minimums != read_minimums(os.path.join(before_folder, "config.hex")):
        raise CheckError("config.hex commits other CRACK_MIN_LENGTH values than in 1.1")

    # reject a 1.1 tree that already carries 1.2 fields
    for record in before["strip"]:
        if record[0] >> 60 == CRACK and (record[0] & NEW_BITS_0 or record[1] & NEW_BITS_1):
            raise CheckError("1.1 crack record %s carries 1.2 fields" % record_hex(record))

    counts = {"unchanged": 0, "gained": 0, "new": 0, "undecided": 0}
    for source in ("sequencer", "notch"):
        if before[source] != after[source]:
            raise CheckError("%s records differ from 1.1" % source)
        counts["unchanged"] += len(before[source])

    # Walk the 1.2 strip records in order. A flagged crack record is read back to
    # its 1.1 form. One shorter than every committed CRACK_MIN_LENGTH is new, one
    # as long as all of them must be a 1.1 record, and one in between is taken as
    # a 1.1 record only if it matches the next one.
    expected = before["strip"]
    position = 0
    for record in after["strip"]:
        beat0, beat1 = record
        flagged = beat0 >> 60 == CRACK and beat0 & (OPEN_LAST | OPEN_FIRST)
        if flagged:
            if beat0 & REACH_FIRST_BITS and not beat0 & OPEN_FIRST:
                raise CheckError("crack record %s has a first-line reach without bit 0.2"
                                 % record_hex(record))
            if beat1 & NEW_BITS_1 and not beat0 & OPEN_LAST:
                raise CheckError("crack record %s has a last-line range without bit 0.3"
                                 % record_hex(record))
            plain = (beat0 & ~NEW_BITS_0, beat1 & ~NEW_BITS_1)
            length = (beat1 >> 20) & 0x1FFF
            following = expected[position] if position < len(expected) else None
            if length < min(minimums):
                counts["new"] += 1
                continue
            if length < max(minimums) and plain != following:
                counts["new"] += 1
                counts["undecided"] += 1
                continue
            if plain != following:
                raise CheckError("flagged crack record %s of %d pixels, expected %s" % (
                    record_hex(record), length,
                    "no more records" if following is None else record_hex(following)))
            counts["gained"] += 1
            position += 1
            continue
        if position >= len(expected):
            raise CheckError("strip record %s after the last 1.1 record" % record_hex(record))
        if record != expected[position]:
            raise CheckError("strip record %s, expected %s" % (record_hex(record),
                                                               record_hex(expected[position])))
        counts["unchanged"] += 1
        position += 1
    if position != len(expected):
        raise CheckError("%d 1.1 strip record(s) missing, first %s" % (
            len(expected) - position, record_hex(expected[position])))
    return counts


def case_names(tree):
    if not os.path.isdir(tree):
        raise CheckError("%s is not a folder" % tree)

    # skip folders such as __pycache__ that the generator's import can leave
    return sorted(name for name in os.listdir(tree)
                  if os.path.isdir(os.path.join(tree, name)) and name[0] not in "_.")


def compare_trees(before_tree, after_tree, gains, speak=say):
    """Compare every case and return the list of failures."""
    failures = []
    before_names = case_names(before_tree)
    after_names = case_names(after_tree)
    for name in gains:
        if name not in before_names or name not in after_names:
            failures.append("%s: named by --gains but not a case of both trees" % name)
    for name in before_names:
        if name not in after_names:
            failures.append("%s: missing in %s" % (name, after_tree))

    speak("%-14s %10s %8s %6s" % ("case", "unchanged", "gained", "new"))
    for name in after_names:
        after_folder = os.path.join(after_tree, name)
        try:
            if name not in before_names:
                records = read_expect(os.path.join(after_folder, "expect.hex"))
                flagged = sum(1 for beat0, _ in records
                              if beat0 >> 60 == CRACK and beat0 & (OPEN_LAST | OPEN_FIRST))
                speak("%-14s new case, %d records, %d flagged crack records"
                      % (name, len(records), flagged))
                continue
            counts = compare_case(os.path.join(before_tree, name), after_folder)
        except (CheckError, OSError, ValueError) as error:
            failures.append("%s: %s" % (name, error))
            speak("%-14s failed" % name)
            continue
        note = ""
        if counts["undecided"]:
            note = "  (%d taken as new by matching)" % counts["undecided"]
        speak("%-14s %10d %8d %6d%s" % (name, counts["unchanged"], counts["gained"],
                                        counts["new"], note))
        if counts["new"] and name not in gains:
            failures.append("%s: %d new record(s), but the case is not named by --gains"
                            % (name, counts["new"]))
        if not counts["new"] and name in gains:
            failures.append("%s: named by --gains but gains no record" % name)
    return failures


# Self-test on bad copies

def first_record(path, test):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines):
        if text.lower() == END_LINE:
            break
        word = int(text, 16)
        if test(word & ((1 << 64) - 1), word >> 64):
            return lines, number
    return lines, None


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def selftest(before_tree, after_tree, gains):
    """Run the comparison on a clean copy and on copies with one bad edit each."""
    def quiet(text):
        pass

    def plain_crack(beat0, beat1):
        return beat0 >> 60 == CRACK and not beat0 & (OPEN_LAST | OPEN_FIRST)

    def chip(beat0, beat1):
        return beat0 >> 60 == 1

    def scan_end(beat0, beat1):
        return beat0 >> 60 == 7

    # flip a bit, drop a record, add a 1.2 field without its bit
    def flip(lines, number):
        word = int(lines[number], 16) ^ (1 << 30)
        lines[number] = "%032x" % word

    def drop(lines, number):
        del lines[number]

    def stray_field(lines, number):
        word = int(lines[number], 16) | (5 << 4)
        lines[number] = "%032x" % word

    edits = [("a flipped bit in a scan end record", scan_end, flip),
             ("a lost chip record", chip, drop),
             ("a first-line reach on an unflagged crack record", plain_crack, stray_field)]

    results = []
    scratch = tempfile.mkdtemp(prefix="eco-cases-")
    try:
        copy = os.path.join(scratch, "clean")
        shutil.copytree(after_tree, copy)
        failures = compare_trees(before_tree, copy, gains, quiet)
        results.append(("clean copy", not failures, "passes" if not failures else failures[0]))

        for label, test, edit in edits:
            copy = os.path.join(scratch, "bad")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(after_tree, copy)
            edited = None
            for name in case_names(copy):
                path = os.path.join(copy, name, "expect.hex")
                if name in case_names(before_tree) and os.path.isfile(path):
                    lines, number = first_record(path, test)
                    if number is not None:
                        edit(lines, number)
                        write_lines(path, lines)
                        edited = name
                        break
            if edited is None:
                results.append((label, False, "no record to edit"))
                continue
            failures = compare_trees(before_tree, copy, gains, quiet)
            results.append(("%s in %s" % (label, edited), bool(failures),
                            failures[0] if failures else "not detected"))
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    for label, good, detail in results:
        say("self-test %s: %s (%s)" % ("pass" if good else "FAIL", label, detail))
    return all(good for _, good, _ in results)


def main():
    parser = argparse.ArgumentParser(description="Compare the records of release 1.1 and 1.2 cases")
    parser.add_argument("--before", required=True, help="1.1 case tree (tests/cases)")
    parser.add_argument("--after", required=True, help="1.2 case tree")
    parser.add_argument("--gains", nargs="*", default=[], help="cases that must gain records")
    parser.add_argument("--selftest", action="store_true",
                        help="check that bad copies of the 1.2 tree fail")
    arguments = parser.parse_args()

    try:
        if arguments.selftest:
            good = selftest(arguments.before, arguments.after, arguments.gains)
            say("self-test %s" % ("passed" if good else "failed"))
            return 0 if good else 1
        say("comparing %s (1.1) with %s (1.2)" % (arguments.before, arguments.after))
        failures = compare_trees(arguments.before, arguments.after, arguments.gains)
    except (CheckError, OSError) as error:
        say("error: %s" % error)
        return 1
    for failure in failures:
        say("error: " + failure)
    say("failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
