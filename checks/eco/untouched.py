#!/usr/bin/env python3
"""Untouched-net check of a change in metal"""

import argparse
import os
import re
import sys
import tempfile


def report(text):
    print("untouched-check: " + text, flush=True)


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end:
        raise SystemExit("untouched-check: FAIL, no %s section" % name)
    return text[start.end():end.start()]


def wiring(path):
    """Map each net of the NETS and SPECIALNETS sections to its sorted wire segments."""
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for block in re.split(r"^\s*-\s+", section(text, name), flags=re.M)[1:]:
            block = block.rsplit(";", 1)[0]
            net = block.split()[0]
            routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", block)
            segments = []
            if routed:
                wires = block[routed.start():]
                wires = re.sub(r"\+\s+(USE|SOURCE|WEIGHT|PROPERTY)\s+\S+", " ", wires)
                for segment in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", wires):
                    segment = " ".join(segment.split())
                    if segment:
                        segments.append(segment)
            nets[(name, net)] = sorted(segments)
    return nets


def length(segments):
    """Routed length in database units of a net's wire segments."""
    total = 0
    for segment in segments:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                total += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return total


def compare(before, after, changed):
    moved = []
    for key in sorted(set(before) | set(after)):
        if key[1] in changed:
            continue
        if before.get(key) != after.get(key):
            moved.append(key)
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release layout (DEF)")
    parser.add_argument("--after", required=True, help="changed layout (DEF)")
    parser.add_argument("--nets", required=True, help="nets of the change, one a line")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        raise SystemExit("untouched-check: FAIL, the change lists no nets")
    report("reading %s and %s" % (args.before, args.after))
    before = wiring(args.before)
    after = wiring(args.after)
    change_keys = [key for key in before if key[1] in changed] + [key for key in after if key[1] in changed and key not in before]
    if not before or not after:
        raise SystemExit("untouched-check: FAIL, a layout has no nets")
    unknown = sorted(changed - {key[1] for key in before} - {key[1] for key in after})
    if unknown:
        raise SystemExit("untouched-check: FAIL, %d nets of the change are in neither layout, first %s" % (len(unknown), unknown[0]))

    if args.selftest:
        # Move one untouched net's first wire one database unit and see the check find it
        known = set(compare(before, after, changed))
        victim = None
        for key in sorted(after):
            if key[1] not in changed and key not in known and key[0] == "NETS" and after[key]:
                victim = key
                break
        if victim is None:
            raise SystemExit("untouched-check: self-test FAILED, no unchanged routed net to move")
        segments = list(after[victim])
        segments[0] = re.sub(r"\( (-?\d+) ", lambda m: "( %d " % (int(m.group(1)) + 1), segments[0], count=1)
        damaged = dict(after)
        damaged[victim] = sorted(segments)
        moved = set(compare(before, damaged, changed))
        if moved != known | {victim}:
            raise SystemExit("untouched-check: self-test FAILED, moving %s gave %d findings against %d" % (victim[1], len(moved), len(known) + 1))
        report("self-test passed, moving net %s one unit was found beside the %d nets found before" % (victim[1], len(known)))
        return

    moved = compare(before, after, changed)
    total = len({key for key in before if key[1] not in changed})
    report("%d nets of the change, %d other nets compared" % (len(set(change_keys)), total))
    for key in moved[:50]:
        old = length(before.get(key, []))
        new = length(after.get(key, []))
        report("changed: %s %s, %.2f um of wire before, %.2f um after" % (key[0].lower(), key[1], old / 1000.0, new / 1000.0))
    if moved:
        report("FAIL, %d nets outside the change have other wires" % len(moved))
        sys.exit(1)
    report("pass, every net outside the change keeps its wires")


if __name__ == "__main__":
    main()
