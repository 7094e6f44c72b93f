#!/usr/bin/env python3
# Release 2.1 records against release 2.0 cases

import argparse
import os
import shutil
import sys
import tempfile

END_LINE = "f" * 32
TYPES = (1, 2, 3, 4, 6, 7)
CHIP = 1
SCAN_END = 7

# the four open-line range fields of a chip record, bits 1.31:0
RANGE_BITS = 0xFFFFFFFF
FIELD_NAMES = ("first low", "first high", "last low", "last high")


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
            if beat0 >> 60 not in TYPES:
                raise CheckError("%s:%d: record type %d" % (path, number, beat0 >> 60))
            records.append((beat0, word >> 64))
    if not ended:
        raise CheckError("%s has no end line" % path)
    return records


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


def record_hex(record):
    return "%016x%016x" % (record[1], record[0])


def fields(beat1):
    return [(beat1 >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def check_ranges(before, after):
    """Check the 2.1 fields of one chip record against its 2.0 columns.

    Both fields of a line come from one window base, so the 2.1 field less the 2.0
    column is the same for the low and high field, modulo 256, and a multiple of 4.
    A 2.1 field read from the smallest radial index must lie in the part's span.
    """
    smallest = (after[1] >> 53) & 0x7FF
    largest = (after[1] >> 42) & 0x7FF
    columns = fields(before[1])
    indices = fields(after[1])
    for line, name in ((0, "first"), (2, "last")):
        offsets = {(indices[line + side] - columns[line + side]) & 0xFF for side in (0, 1)}
        if len(offsets) != 1 or min(offsets) % 4:
            raise CheckError("chip record %s: the %s line's fields do not follow its columns %d-%d"
                             % (record_hex(after), name, columns[line], columns[line + 1]))
    if largest - smallest < 256:
        for field in indices:
            if smallest + ((field - smallest) & 0xFF) > largest:
                raise CheckError("chip record %s: field %d lies outside radial indices %d to %d"
                                 % (record_hex(after), field, smallest, largest))


def compare_case(before_folder, after_folder):
    """Changed chip records as (position, names of changed fields), or a CheckError."""
    for name in ("beats.hex", "config.hex"):
        if read_text(os.path.join(before_folder, name)) != read_text(os.path.join(after_folder, name)):
            raise CheckError("%s differs from 2.0" % name)
    before = read_expect(os.path.join(before_folder, "expect.hex"))
    after = read_expect(os.path.join(after_folder, "expect.hex"))
    if len(before) != len(after):
        raise CheckError("%d records, %d in 2.0" % (len(after), len(before)))

    # only the range fields of a chip record may change
    changed = []
    for position, (old, new) in enumerate(zip(before, after)):
        if old == new:
            continue
        if new[0] >> 60 != CHIP or old[0] != new[0] or (old[1] ^ new[1]) & ~RANGE_BITS:
            raise CheckError("record %d is %s, %s in 2.0" % (position, record_hex(new), record_hex(old)))
        check_ranges(old, new)
        names = [FIELD_NAMES[number] for number, (a, b) in enumerate(zip(fields(old[1]), fields(new[1])))
                 if a != b]
        changed.append((position, names))
    return len(after), changed


def case_names(tree):
    if not os.path.isdir(tree):
        raise CheckError("%s is not a folder" % tree)

    # skip folders such as __pycache__ that the generator's import can leave
    return sorted(name for name in os.listdir(tree)
                  if os.path.isdir(os.path.join(tree, name)) and name[0] not in "_.")


def compare_trees(before_tree, after_tree, added, speak=say):
    """Compare every case and return the list of failures."""
    failures = []
    before_names = case_names(before_tree)
    after_names = case_names(after_tree)
    for name in before_names:
        if name not in after_names:
            failures.append("%s: missing in %s" % (name, after_tree))
    for name in after_names:
        if name not in before_names and name not in added:
            failures.append("%s: new in 2.1 but not named by --new" % name)
    for name in added:
        if name in before_names or name not in after_names:
            failures.append("%s: named by --new but not a case of 2.1 alone" % name)

    speak("%-14s %8s %8s  %s" % ("case", "records", "changed", "changed fields"))
    for name in after_names:
        after_folder = os.path.join(after_tree, name)
        try:
            if name not in before_names:
                records = read_expect(os.path.join(after_folder, "expect.hex"))
                chips = sum(1 for beat0, _ in records if beat0 >> 60 == CHIP)
                speak("%-14s new case, %d records, %d chip records" % (name, len(records), chips))
                continue
            count, changed = compare_case(os.path.join(before_tree, name), after_folder)
        except (CheckError, OSError, ValueError) as error:
            failures.append("%s: %s" % (name, error))
            speak("%-14s failed" % name)
            continue
        speak("%-14s %8d %8d  %s" % (name, count, len(changed), changed_text(changed)))
    return failures


def changed_text(changed):
    """Changed records as runs of record numbers, for each set of changed fields."""
    groups = {}
    for position, names in changed:
        groups.setdefault(", ".join(names), []).append(position)
    texts = []
    for names, positions in groups.items():
        runs = []
        for position in positions:
            if runs and runs[-1][1] == position - 1:
                runs[-1][1] = position
            else:
                runs.append([position, position])
        numbers = ", ".join("%d" % first if first == last else "%d-%d" % (first, last)
                            for first, last in runs)
        texts.append("%s (records %s)" % (names, numbers))
    return "; ".join(texts) if texts else "-"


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


def selftest(before_tree, after_tree, added):
    """Run the comparison on a clean copy and on copies with one bad edit each."""
    def quiet(text):
        pass

    def chip(beat0, beat1):
        return beat0 >> 60 == CHIP

    def scan_end(beat0, beat1):
        return beat0 >> 60 == SCAN_END

    # flip a bit beside the fields, a bit of another record, one field alone, or drop a record
    def flip_depth(lines, number):
        lines[number] = "%032x" % (int(lines[number], 16) ^ (1 << (64 + 32)))

    def flip_line(lines, number):
        lines[number] = "%032x" % (int(lines[number], 16) ^ (1 << 30))

    def shift_field(lines, number):
        word = int(lines[number], 16)
        low = (word >> (64 + 24)) & 0xFF
        word = (word & ~(0xFF << (64 + 24))) | (((low + 1) & 0xFF) << (64 + 24))
        lines[number] = "%032x" % word

    def drop(lines, number):
        del lines[number]

    edits = [("a flipped depth bit in a chip record", chip, flip_depth),
             ("a flipped bit in a scan end record", scan_end, flip_line),
             ("a first-line low field moved alone", chip, shift_field),
             ("a lost chip record", chip, drop)]

    results = []
    scratch = tempfile.mkdtemp(prefix="eco-cases-")
    try:
        copy = os.path.join(scratch, "clean")
        shutil.copytree(after_tree, copy)
        failures = compare_trees(before_tree, copy, added, quiet)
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
            failures = compare_trees(before_tree, copy, added, quiet)
            results.append(("%s in %s" % (label, edited), bool(failures),
                            failures[0] if failures else "not detected"))
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    for label, good, detail in results:
        say("self-test %s: %s (%s)" % ("pass" if good else "FAIL", label, detail))
    return all(good for _, good, _ in results)


def main():
    parser = argparse.ArgumentParser(description="Compare the records of release 2.0 and 2.1 cases")
    parser.add_argument("--before", required=True, help="2.0 case tree (tests/cases)")
    parser.add_argument("--after", required=True, help="2.1 case tree")
    parser.add_argument("--new", nargs="*", default=[], help="cases that only 2.1 has")
    parser.add_argument("--selftest", action="store_true",
                        help="check that bad copies of the 2.1 tree fail")
    arguments = parser.parse_args()

    try:
        if arguments.selftest:
            good = selftest(arguments.before, arguments.after, arguments.new)
            say("self-test %s" % ("passed" if good else "failed"))
            return 0 if good else 1
        say("comparing %s (2.0) with %s (2.1)" % (arguments.before, arguments.after))
        failures = compare_trees(arguments.before, arguments.after, arguments.new)
    except (CheckError, OSError) as error:
        say("error: %s" % error)
        return 1
    for failure in failures:
        say("error: " + failure)
    say("failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
