#!/usr/bin/env python3
# Net activity to cell pin activity

import argparse
import re
import sys

# The simulator's activity file lists the nets of the netlist's top module only, because
# the kit's cells are celldefine modules. OpenROAD's read_saif annotates cell pins, so each
# net's counts are copied to every standard-cell pin on that net. Instance names are written
# without escapes, because read_saif matches no name with an escaped dot or dollar sign.

CELL_PREFIX = "sky130_fd_sc_hd__"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(body) if net.strip()]
        cells.append((master, plain(name), pins))
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    return cells, aliases


def read_activity(path):
    header = []
    nets = {}
    unread = 0
    in_nets = False
    for line in open(path):
        line = line.strip()
        if line.startswith("(NET"):
            in_nets = True
            continue
        if in_nets and line == ")":
            in_nets = False
            continue
        if in_nets:
            match = NET_LINE.match(line)
            if not match:
                unread += 1
                continue
            nets[plain(match.group(1))] = match.group(2, 3, 4, 5)
        elif line.startswith(("(SAIFVERSION", "(DIRECTION", "(DIVIDER", "(TIMESCALE", "(DURATION")):
            header.append(line)
    return header, nets, unread


def translate(netlist, activity, output, scope):
    # Read both files
    cells, aliases = read_netlist(netlist)
    header, nets, unread = read_activity(activity)
    if unread:
        raise ValueError(f"{unread} lines of {activity} not understood")
    durations = [line for line in header if line.startswith("(DURATION")]
    if not durations or not nets:
        raise ValueError(f"no duration or no nets in {activity}")
    for left, right in aliases.items():
        if right not in nets and left in nets:
            nets[right] = nets[left]

    # Copy each net's counts to the standard-cell pins on it
    pins_total = 0
    missing = []
    blocks = []
    for master, name, pins in cells:
        if not master.startswith(CELL_PREFIX):
            continue
        rows = []
        for pin, net in pins:
            pins_total += 1
            counts = nets.get(net)
            if counts is None:
                missing.append(f"{name}/{pin} ({net})")
                continue
            rows.append("(%s (T0 %s) (T1 %s) (TX %s) (TC %s))" % ((pin,) + counts))
        if rows:
            blocks.append("(INSTANCE %s\n(NET\n%s\n)\n)" % (name, "\n".join(rows)))
    if pins_total == 0:
        raise ValueError(f"no standard-cell pins in {netlist}")

    # Write the activity of the pins under the scope
    scopes = scope.split("/")
    with open(output, "w") as out:
        out.write("(SAIFILE\n")
        out.write("\n".join(line for line in header if not line.startswith("(DIVIDER")) + "\n")
        out.write("(DIVIDER / )\n")
        for name in scopes:
            out.write(f"(INSTANCE {name}\n")
        out.write("\n".join(blocks) + "\n")
        out.write(")\n" * len(scopes))
        out.write(")\n")
    duration = int(durations[0].split()[1].rstrip(")"))
    return {"nets": len(nets), "pins": pins_total, "missing": missing, "duration_ps": duration}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("output")
    parser.add_argument("--scope", default="edc_tb/dut")
    args = parser.parse_args()
    try:
        result = translate(args.netlist, args.activity, args.output, args.scope)
    except ValueError as problem:
        sys.exit(f"saif-pins: {problem}")
    found = result["pins"] - len(result["missing"])
    print(f"saif-pins: {result['nets']} nets, {found} of {result['pins']} standard-cell pins annotated")


if __name__ == "__main__":
    main()
