#!/usr/bin/env python3
"""Street fill of a placed layout"""

import argparse
import re
import sys


def report(text):
    print("street-fill: " + text, flush=True)


def read_sizes(lef_path):
    sizes = {}
    text = open(lef_path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def fill(def_path, sizes, low, high):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = 0.0
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        site, x, y, count, step = match.groups()
        if low <= int(y) / units < high:
            rows += int(count) * int(step) / units * sizes_height(sizes)
    if rows == 0:
        raise SystemExit("street-fill: FAIL, no rows between %.2f and %.2f um in %s" % (low, high, def_path))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    area = {"logic": 0.0, "spares": 0.0, "taps": 0.0}
    unknown = set()
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end]):
        name, master, x, y = match.groups()
        if not low <= int(y) / units < high:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if re.search(r"__(fill|decap)", master):
            continue
        width, height = sizes[master]
        if height > 10:
            continue
        kind = "spares" if name.startswith("spare_g") else "taps" if "tapvpwrvgnd" in master else "logic"
        area[kind] += width * height
    blocks = [master for master in unknown if not master.startswith("sky130_fd_sc_hd__")]
    if len(blocks) != len(unknown):
        raise SystemExit("street-fill: FAIL, cells without a size: %s" % sorted(unknown - set(blocks))[:5])
    return {kind: value / rows for kind, value in area.items()}


def sizes_height(sizes):
    return sizes["sky130_fd_sc_hd__fill_1"][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--low", type=float, default=930.0, help="street's lowest row, um")
    parser.add_argument("--high", type=float, default=1200.0, help="street's highest row, um")
    parser.add_argument("defs", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    print("placement\tlogic\tspares\ttaps\tall")
    for item in args.defs:
        label, path = item.split("=", 1)
        shares = fill(path, sizes, args.low, args.high)
        total = sum(shares.values())
        print("%s\t%.1f%%\t%.2f%%\t%.1f%%\t%.1f%%" % (label, 100 * shares["logic"], 100 * shares["spares"], 100 * shares["taps"], 100 * total))


if __name__ == "__main__":
    main()
