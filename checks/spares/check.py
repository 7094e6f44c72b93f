#!/usr/bin/env python3
# Spare-cell pool of the routed block

import argparse
import copy
import math
import os
import re
import sys
import time
from collections import Counter, namedtuple

import numpy

KIT_PREFIX = "sky130_fd_sc_hd__"
REGISTER = re.compile(r"__(s?df|edf)")
NOT_LOGIC = re.compile(r"__(fill|decap|tap|lpflow_decapkapwr)")
AREA_LIMIT = 0.02
FLOP_PINS = ("CLK", "D", "SCD", "SCE")
REVISION_ROOT = "u_reg_file.u_revision."
REVISION_TIES = [f"u_reg_file.u_revision.u_bit[{bit}].u_tie" for bit in range(8)]
REVISION_MASTER = "sky130_fd_sc_hd__conb_1"
REVISION_REGISTERS = "u_reg_file."
REVISION_REACH_UM = 100.0
SHOWN_MISSES = 10

Master = namedtuple("Master", "width height inputs outputs")
Cell = namedtuple("Cell", "master x y orient")
Assignment = namedtuple("Assignment", "gate kind group")
Settings = namedtuple("Settings", "prefix mix join_mix join_registers join_needs tie_master tie_inputs near_modules "
                                   "near_um far_um diode revision")


class CheckError(Exception):
    pass


def say(text):
    print(f"spares-check: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Settings

def read_settings(path, rtl):
    text = read_text(path)
    values = {}
    for match in re.finditer(r"^set[ \t]+(\w+)[ \t]+", text, re.M):
        start = match.end()
        if text.startswith("{", start):
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise CheckError(f"{path}: unbalanced braces in setting {match.group(1)}")
            values[match.group(1)] = text[start + 1:end]
        else:
            values[match.group(1)] = text[start:].split("\n", 1)[0]

    def words(name):
        if name not in values:
            raise CheckError(f"{path}: setting {name} not found")
        items = values[name].split()
        if not items or any(re.search(r"[][{}$\"\\;]", item) for item in items):
            raise CheckError(f"{path}: cannot read setting {name} ({values[name].strip()})")
        return items

    def number(name, kind):
        items = words(name)
        try:
            if len(items) != 1:
                raise ValueError
            return kind(items[0])
        except ValueError:
            raise CheckError(f"{path}: setting {name} is not a single number ({values[name].strip()})")

    def pairs(name):
        items = words(name)
        if len(items) % 2:
            raise CheckError(f"{path}: {name} has an odd number of words")
        try:
            return [(key, int(count)) for key, count in zip(items[::2], items[1::2])]
        except ValueError:
            raise CheckError(f"{path}: {name} holds a count that is not a whole number")

    return Settings(
        prefix=words("spare_prefix")[0], mix=pairs("spare_mix"), join_mix=pairs("spare_join_mix"),
        join_registers=words("spare_join_registers"), join_needs=pairs("spare_join_needs"),
        tie_master=words("spare_tie_master")[0],
        tie_inputs=number("spare_tie_inputs", int), near_modules=words("spare_near_modules"),
        near_um=number("spare_near_um", float), far_um=number("spare_far_um", float),
        diode=words("antenna_diode")[0], revision=read_revision(rtl))


def read_revision(path):
    match = re.search(r"localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9a-fA-F]{2})\s*;", read_text(path))
    if not match:
        raise CheckError(f"{path}: no REVISION localparam")
    return int(match.group(1), 16)


# Cell library

def read_lef(path):
    text = read_text(path)
    masters = {}
    for match in re.finditer(r"^MACRO (\S+)[ \t]*\n(.*?)^END \1[ \t]*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise CheckError(f"{path}: no SIZE for {name}")
        inputs, outputs = [], []
        for pin in re.finditer(r"^[ \t]*PIN (\S+)[ \t]*\n(.*?)^[ \t]*END \1[ \t]*$", body, re.S | re.M):
            pin_name, pin_body = pin.groups()
            use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"^\s*DIRECTION (\w+)", pin_body, re.M)
            if direction and direction.group(1) == "INPUT":
                inputs.append(pin_name)
            else:
                outputs.append(pin_name)
        masters[name] = Master(float(size.group(1)), float(size.group(2)), inputs, outputs)
    if not masters:
        raise CheckError(f"{path}: no MACRO found")
    return masters


# Layout

def section(text, keyword, path):
    start = re.search(rf"^{keyword} (\d+) ;[ \t]*$", text, re.M)
    if not start:
        raise CheckError(f"{path}: section {keyword} not found")
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        raise CheckError(f"{path}: END {keyword} not found")
    return int(start.group(1)), text[start.end():end]


def read_def(path, prefix):
    started = time.time()
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: UNITS DISTANCE MICRONS not found")
    scale = 1.0 / int(units.group(1))
    if not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise CheckError(f"{path}: does not end with END DESIGN")

    # Read the components, one statement to each semicolon
    declared, body = section(text, "COMPONENTS", path)
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    cells = {}
    for statement in body.split(";")[:-1]:
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: cannot parse component: {' '.join(statement.split())[:100]}")
        name = words[1].replace("\\", "")
        place = placement.search(statement)
        if not place:
            raise CheckError(f"{path}: component {name} has no placement")
        x, y, orient = place.groups()
        cells[name] = Cell(words[2], int(x) * scale, int(y) * scale, orient)
    if body.split(";")[-1].strip():
        raise CheckError(f"{path}: cannot parse component: {' '.join(body.split(';')[-1].split())[:100]}")
    if len(cells) != declared:
        raise CheckError(f"{path}: {len(cells)} components read, {declared} declared")

    # Keep the nets on spare or revision cells and the spare tie nets
    declared, body = section(text, "NETS", path)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    count = 0
    name = None
    for line in body.split("\n"):
        stripped = line.strip()
        if not stripped:
            continue
        if name is None:
            if not stripped.startswith("- "):
                raise CheckError(f"{path}: cannot parse line in NETS: {stripped[:100]}")
            name, _, rest = stripped[2:].lstrip().partition(" ")
            pins = []
            listing = True
            count += 1
        else:
            rest = stripped
        if listing:
            head, plus, _ = rest.partition("+")
            head = head.strip()
            ended = head.endswith(";")
            head = head.rstrip(";")
            found = connection.findall(head)
            if connection.sub("", head).strip():
                raise CheckError(f"{path}: cannot parse connections of net {name}: {stripped[:100]}")
            pins += found
            listing = not plus and not ended
        if stripped.endswith(";"):
            if name.startswith(prefix) or any(inst.startswith((prefix, REVISION_ROOT)) for inst, _ in pins):
                nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
            name = None
    if name is not None:
        raise CheckError(f"{path}: net {name} does not end before END NETS")
    if count != declared:
        raise CheckError(f"{path}: {count} nets read, {declared} declared")
    say(f"read {path}: {len(cells)} components, {count} nets ({len(nets)} on spare or revision cells) "
        f"in {time.time() - started:.1f} s")
    return cells, nets


def read_groups(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["group", "kind"]:
        raise CheckError(f"{path}: no header with group and kind")
    groups = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 2 or not fields[0]:
            raise CheckError(f"{path}: cannot parse line: {line[:100]}")
        groups[fields[0]] = fields[1]
    return groups


def read_assignment(path, prefix):
    lines = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if not {"gate", "kind", "spare", "group"} <= set(header):
        raise CheckError(f"{path}: no header with gate, kind, spare and group")
    columns = [header.index(name) for name in ("gate", "kind", "spare", "group")]
    assigned = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < len(header):
            raise CheckError(f"{path}: cannot parse line: {line[:100]}")
        gate, kind, spare, group = (fields[column] for column in columns)
        if spare in assigned:
            raise CheckError(f"{path}: spare {spare} holds both {assigned[spare].gate} and {gate}")
        if not group.startswith(prefix):
            group = f"{prefix}g{group}"
        assigned[spare] = Assignment(gate, kind, group)
    if not assigned:
        raise CheckError(f"{path}: no gate placed on a spare cell")
    say(f"read {path}: {len(assigned)} gates on spare cells")
    return assigned


# The check itself

def centre(cell, masters):
    master = masters[cell.master]
    width, height = master.width, master.height
    if cell.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell.x + width / 2, cell.y + height / 2


class Misses:
    def __init__(self, quiet):
        self.quiet = quiet
        self.by_kind = Counter()

    def add(self, kind, text, shown=SHOWN_MISSES):
        self.by_kind[kind] += 1
        if not self.quiet and self.by_kind[kind] <= shown:
            say(f"miss: {text}")

    def close(self, kind):
        if not self.quiet and self.by_kind[kind] > SHOWN_MISSES:
            say(f"miss: {self.by_kind[kind] - SHOWN_MISSES} more of this kind ({kind})")

    def total(self):
        return sum(self.by_kind.values())

    def __str__(self):
        count = self.total()
        kinds = ", ".join(f"{kind} {number}" for kind, number in sorted(self.by_kind.items()) if number)
        return f"{count} {'miss' if count == 1 else 'misses'}" + (f" ({kinds})" if kinds else "")


def check(settings, masters, cells, nets, planned, assigned=None, quiet=False):
    """Return the misses by kind and the rows of the table."""
    misses = Misses(quiet)

    def report(text):
        if not quiet:
            say(text)

    prefix = settings.prefix
    mix_types = {master.removeprefix(KIT_PREFIX): count for master, count in settings.mix}
    join_types = {master.removeprefix(KIT_PREFIX): count for master, count in settings.join_mix}
    all_types = list(mix_types) + [kind for kind in join_types if kind not in mix_types]
    tie_type = "tie"
    for master, _ in settings.mix + settings.join_mix + [(settings.tie_master, 0)]:
        if master not in masters:
            raise CheckError(f"master {master} of the spare settings is not in the cell LEF")
    used_masters = Counter(cell.master for cell in cells.values())
    for master in used_masters:
        if master.startswith(KIT_PREFIX) and master not in masters:
            raise CheckError(f"master {master} of the layout is not in the cell LEF")
    area = {master: masters[master].width * masters[master].height for master in used_masters if master in masters}

    # Map each kept pin to its net
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def connected(inst, pin):
        net = pin_net.get((inst, pin))
        return net is not None and len(nets[net]) > 1

    # Sort the spare cells into groups by name
    spare_name = re.compile(rf"^{re.escape(prefix)}(g(\d+))_(.+)_(\d+)$")
    groups = {}
    spares = {}
    for name, cell in cells.items():
        if not name.startswith(prefix):
            continue
        match = spare_name.match(name)
        if not match:
            misses.add("naming", f"{name} ({cell.master}) does not follow {prefix}gNN_<type>_<k>")
            continue
        group = prefix + match.group(1)
        kind = match.group(3)
        expected = settings.tie_master if kind == tie_type else KIT_PREFIX + kind
        if cell.master != expected:
            misses.add("naming", f"{name} is a {cell.master}, its name calls for {expected}")
        spares[name] = (group, kind)
        groups.setdefault(group, []).append(name)
    misses.close("naming")
    if not spares:
        raise CheckError("zero spare cells")

    # Find the spares that a change connected: an input off its own group's tie nets, or an
    # output on a net
    used = {}
    if assigned is not None:
        own_ties = {f"{name}_lo": group for name, (group, kind) in spares.items()
                    if kind == tie_type and pin_net.get((name, "LO")) == f"{name}_lo"}
        for name, (group, kind) in spares.items():
            master = masters[cells[name].master]
            reasons = []
            if kind == tie_type:
                reasons += [f"{pin} drives {pin_net[(name, pin)]}" for pin in master.outputs
                            if pin != "LO" and connected(name, pin)]
            elif cells[name].master == settings.diode:
                reasons += [f"{pin} on {pin_net[(name, pin)]}" for pin in master.inputs if pin_net.get((name, pin))]
            else:
                for pin in master.inputs:
                    net = pin_net.get((name, pin))
                    if net is None:
                        reasons.append(f"{pin} open")
                    elif own_ties.get(net) != group:
                        reasons.append(f"{pin} on {net}")
                reasons += [f"{pin} drives {pin_net[(name, pin)]}" for pin in master.outputs if connected(name, pin)]
            if reasons:
                used[name] = reasons

    # Hold every spare to the rules of a free one but the used tie cells and the used gates in
    # the table, so that a spare used without the table is also reported by those rules
    claimed = {name for name in used if name in assigned or spares[name][1] == tie_type}
    free = "free " if assigned is not None else ""

    # Report the groups, their centres and the pool's area
    table = [["record", "name", "kind", "x_um", "y_um", "cells", "area_um2",
              "near_worst_um", "near_register", "far_worst_um", "far_register"]]
    numbers = sorted(int(group[len(prefix) + 1:]) for group in groups)
    group_centre = {}
    for group in sorted(groups, key=lambda group: int(group[len(prefix) + 1:])):
        names = groups[group]
        points = numpy.array([centre(cells[name], masters) for name in names])
        middle = (points.min(axis=0) + points.max(axis=0)) / 2
        group_area = sum(area[cells[name].master] for name in names)
        group_centre[group] = middle
        in_use = sum(1 for name in names if name in used)
        report(f"group {group} ({planned.get(group, 'not planned')}) at ({middle[0]:.1f}, {middle[1]:.1f}) um, "
               f"{len(names)} cells" + (f", {in_use} used" if in_use else ""))
        table.append(["group", group, planned.get(group, ""), f"{middle[0]:.1f}", f"{middle[1]:.1f}",
                      str(len(names)), f"{group_area:.1f}", "", "", "", ""])
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    for number in gaps:
        misses.add("groups", f"group {prefix}g{number:02d} is missing from the numbering 00 to {numbers[-1]:02d}")
    for group in sorted(set(planned) - set(groups)):
        misses.add("groups", f"group {group} of the site search is not in the layout")
    for group in sorted(set(groups) - set(planned)):
        misses.add("groups", f"group {group} is not among the site search's groups")
    misses.close("groups")
    types = Counter(kind for _, kind in spares.values())
    report(f"{len(spares)} spare cells in {len(groups)} groups ({len(planned)} planned by the site search)")
    report("by type: " + ", ".join(f"{kind} {types[kind]}" for kind in all_types + [tie_type]
                                    if kind in types)
           + "".join(f", {kind} {count} (not in a mix)" for kind, count in sorted(types.items())
                     if kind not in all_types and kind != tie_type))
    pool_area = sum(area[cells[name].master] for name in spares)
    logic_area = sum(area[master] * count for master, count in used_masters.items()
                     if master in area and not NOT_LOGIC.search(master))
    share = pool_area / logic_area if logic_area else math.inf
    report(f"pool area {pool_area:.1f} um2 against {logic_area:.1f} um2 of standard cells without fill, decap "
           f"and tap, {100 * share:.2f}% (limit {100 * AREA_LIMIT:.0f}%)")
    if share > AREA_LIMIT:
        misses.add("area", f"pool area is {100 * share:.2f}% of the standard-cell area, over {100 * AREA_LIMIT:.0f}%")
    left_types = Counter(kind for name, (_, kind) in spares.items() if name not in used)

    # Report the spares in use by kind and group, and the pool left
    if assigned is not None:
        def by_kind(names):
            counts = Counter(spares[name][1] for name in names)
            return ", ".join(f"{kind} {counts[kind]}" for kind in all_types + [tie_type] if kind in counts)

        report(f"used by the change: {len(used)} spare cells in "
               f"{len({spares[name][0] for name in used})} groups, {by_kind(used)}")
        for group in sorted({spares[name][0] for name in used}):
            report(f"used in {group}: {by_kind(name for name in groups[group] if name in used)}")
        for name in sorted(name for name in used if spares[name][1] == tie_type):
            for pin in masters[cells[name].master].outputs:
                if pin != "LO" and connected(name, pin):
                    loads = [inst for inst, _ in nets[pin_net[(name, pin)]] if inst != name]
                    report(f"used tie cell {name}: {pin} drives {pin_net[(name, pin)]} to {len(loads)} inputs "
                           f"({' '.join(sorted(loads))})")
        left_area = sum(area[cells[name].master] for name in spares if name not in used)
        report(f"left: {len(spares) - len(used)} spare cells, {left_area:.1f} um2, "
               f"{by_kind(name for name in spares if name not in used)}")

        # Hold the layout's spares in use to the change's table, both ways
        for spare, row in sorted(assigned.items()):
            if spare not in spares:
                misses.add("used", f"the table places {row.gate} on {spare}, which is not a spare cell of the layout")
                continue
            if cells[spare].master != row.kind:
                misses.add("used", f"the table places {row.gate} ({row.kind}) on {spare}, a {cells[spare].master}")
            if spares[spare][0] != row.group:
                misses.add("used", f"the table puts {spare} in {row.group}, the layout in {spares[spare][0]}")
            if spare not in used:
                misses.add("used", f"the table places {row.gate} on {spare}, which the layout leaves free")
                continue
            master = masters[cells[spare].master]
            if cells[spare].master == settings.diode or spares[spare][1] == tie_type:
                continue
            for pin in master.inputs:
                if pin_net.get((spare, pin)) is None:
                    misses.add("used", f"input {pin} of {spare} ({row.gate}) is open")
            if not any(connected(spare, pin) for pin in master.outputs):
                misses.add("used", f"{spare} ({row.gate}) drives no net")
        for name in sorted(used):
            if name not in assigned and spares[name][1] != tie_type:
                misses.add("used", f"{name} is used in the layout ({', '.join(used[name][:3])}) but not in the table")
        unlisted = sum(1 for name in used if name not in assigned and spares[name][1] != tie_type)
        report(f"table: {sum(1 for spare in assigned if spare in used)} of {len(assigned)} gates on spares "
               f"that the layout uses, {unlisted} used spares not in the table")
        misses.close("used")

    # Find the registers, and those near the planned changes
    register_masters = {master for master in used_masters if REGISTER.search(master)}
    registers = [name for name, cell in cells.items() if cell.master in register_masters and name not in spares]
    register_points = numpy.array([centre(cells[name], masters) for name in registers]).reshape(-1, 2)
    near_mask = numpy.array([name.startswith(tuple(settings.near_modules)) for name in registers], dtype=bool)
    report(f"{len(registers)} registers, {int(near_mask.sum())} near the planned changes "
           f"({' '.join(settings.near_modules)})")
    if not near_mask.any():
        misses.add("distance", "no register lies in " + " ".join(settings.near_modules))

    # Measure from each register to the centre of the nearest group that holds each type, and
    # count what lies within reach of each near register. A changed layout reports the free
    # spares and is held to the limits with the pool as placed, since the change moved no cell.
    group_names = sorted(groups)
    centres = numpy.array([group_centre[group] for group in group_names]).reshape(-1, 2)
    placed = {kind: numpy.array([sum(1 for name in groups[group] if spares[name][1] == kind) for group in group_names])
              for kind in all_types + [tie_type]}
    holding = {kind: numpy.array([sum(1 for name in groups[group] if spares[name][1] == kind and name not in used)
                                  for group in group_names])
               for kind in all_types + [tie_type]}
    distance = (numpy.abs(register_points[:, 0, None] - centres[None, :, 0])
                + numpy.abs(register_points[:, 1, None] - centres[None, :, 1]))
    reach = distance <= settings.near_um
    for kind in all_types + [tie_type]:
        if not placed[kind].any():
            misses.add("distance", f"no spare {kind} in the pool")
            continue
        if not holding[kind].any():
            report(f"{kind}: none left")
            table.append(["type", kind, "", "", "", "0", "", "", "", "", ""])
            continue
        nearest = numpy.where(holding[kind][None, :] > 0, distance, numpy.inf).min(axis=1)
        nearest_placed = numpy.where(placed[kind][None, :] > 0, distance, numpy.inf).min(axis=1)
        row = ["type", kind, "", "", "", str(left_types[kind]), "", "", "", "", ""]
        texts = []
        overs = []
        for label, mask, limit, column in (("near register", near_mask, settings.near_um, 7),
                                           ("register", numpy.ones(len(registers), dtype=bool), settings.far_um, 9)):
            if not mask.any():
                continue
            worst = int(numpy.flatnonzero(mask)[numpy.argmax(nearest[mask])])
            row[column:column + 2] = [f"{nearest[worst]:.1f}", registers[worst]]
            over = int((nearest[mask] > limit).sum())
            texts.append(f"worst {label} {registers[worst]} at {nearest[worst]:.1f} um (limit {limit:g}"
                         + (f", {over} over)" if assigned is not None else ")"))
            if assigned is not None:
                over = int((nearest_placed[mask] > limit).sum())
            if over:
                overs.append(f"{over} {label}s of {int(mask.sum())} lie over {limit:g} um from a group with a {kind}")
        if near_mask.any():
            within = (reach[near_mask] * holding[kind][None, :]).sum(axis=1)
            texts.append(f"within {settings.near_um:g} um of a near register at least {int(within.min())}, "
                         f"median {int(numpy.median(within))}")
        report(f"{kind}: {', '.join(texts)}")
        for text in overs:
            misses.add("distance", text, shown=math.inf)
        table.append(row)
    misses.close("distance")

    # Hold the pool within reach of the join fix's registers to the fix's needs
    join_mask = numpy.array([name.startswith(tuple(settings.join_registers)) for name in registers], dtype=bool)
    if not join_mask.any():
        misses.add("join", "no register of the planned join fix: " + " ".join(settings.join_registers))
    else:
        middle = register_points[join_mask].mean(axis=0)
        close = (numpy.abs(centres - middle).sum(axis=1) <= settings.near_um)
        supply = []
        for master, need in settings.join_needs:
            kind = master.removeprefix(KIT_PREFIX)
            have = int((holding.get(kind, numpy.zeros(len(group_names), dtype=int)) * close).sum())
            if assigned is None:
                supply.append(f"{kind} {have} of {need}")
            else:
                left = have
                have = int((placed.get(kind, numpy.zeros(len(group_names), dtype=int)) * close).sum())
                supply.append(f"{kind} {left} left of {have} (need {need})")
            if have < need:
                misses.add("join", f"only {have} spare {kind} within {settings.near_um:g} um of the join fix's "
                                   f"registers, which need {need}")
        report(f"join fix: {int(join_mask.sum())} registers round ({middle[0]:.1f}, {middle[1]:.1f}), "
               f"{int(close.sum())} groups within {settings.near_um:g} um: " + ", ".join(supply))
    misses.close("join")

    # Count the mix and the tie cells of every group, by the kind of group
    def ties_for(mix):
        tied_count = sum(count * len(masters[master].inputs) for master, count in mix if master != settings.diode)
        return -(-tied_count // settings.tie_inputs)

    for group in sorted(groups):
        wanted = join_types if planned.get(group) == "join" else mix_types
        ties_needed = ties_for(settings.join_mix if planned.get(group) == "join" else settings.mix)
        counts = Counter(spares[name][1] for name in groups[group])
        short_of = [f"{kind} {counts[kind]} of {count}" for kind, count in wanted.items() if counts[kind] != count]
        if counts[tie_type] < ties_needed:
            short_of.append(f"tie {counts[tie_type]} of {ties_needed}")
        extra = [f"{kind} {count}" for kind, count in counts.items() if kind not in wanted and kind != tie_type]
        if short_of or extra:
            extra = [f"{text} not in the mix" for text in extra]
            misses.add("mix", f"group {group} has " + ", ".join(short_of + extra))
    report(f"mix: {len(groups) - min(misses.by_kind['mix'], len(groups))} of {len(groups)} groups hold their mix "
           f"({sum(mix_types.values())} cells, or {sum(join_types.values())} in a join group) and its tie cells")
    misses.close("mix")

    # Follow every spare input to a tie net of its own group, within the bound per tie
    tie_nets = {}
    for name, (group, kind) in spares.items():
        if kind != tie_type:
            continue
        net = pin_net.get((name, "LO"))
        if net != f"{name}_lo":
            misses.add("ties", f"LO of tie cell {name} is on net {net}, not {name}_lo")
            continue
        tie_nets[net] = group
        for pin in masters[cells[name].master].outputs:
            if pin == "LO" or not connected(name, pin):
                continue
            if name not in claimed:
                misses.add("ties", f"{pin} of tie cell {name} drives net {pin_net[(name, pin)]}")
                continue
            for inst, load in nets[pin_net[(name, pin)]]:
                if inst != name and (inst not in claimed or spares[inst][1] == tie_type):
                    misses.add("ties", f"{pin} of tie cell {name} reaches {inst} {load}, not a spare in use")
    tied = untied = 0
    for name, (group, kind) in spares.items():
        master = cells[name].master
        if kind == tie_type or name in claimed:
            continue
        if master == settings.diode:
            for pin in masters[master].inputs:
                if pin_net.get((name, pin)):
                    misses.add("ties", f"spare diode {name} is on net {pin_net[(name, pin)]}")
            continue
        for pin in masters[master].inputs:
            net = pin_net.get((name, pin))
            if net is None:
                untied += 1
                misses.add("ties", f"input {pin} of {name} is not tied")
            elif tie_nets.get(net) != group:
                untied += 1
                misses.add("ties", f"input {pin} of {name} is on net {net}, not a tie net of {group}")
            else:
                tied += 1
    loads = []
    for net, group in sorted(tie_nets.items()):
        spare_loads = [(inst, pin) for inst, pin in nets[net] if inst in spares and spares[inst][1] != tie_type]
        loads.append(len(spare_loads))
        if len(spare_loads) > settings.tie_inputs:
            misses.add("ties", f"tie net {net} holds {len(spare_loads)} spare inputs, over {settings.tie_inputs}")
        drivers = [inst for inst, pin in nets[net] if spares.get(inst, ("", ""))[1] == tie_type]
        if len(drivers) != 1:
            misses.add("ties", f"tie net {net} joins {len(drivers)} tie cells ({' '.join(drivers)})")
        for inst, pin in nets[net]:
            if inst in spares or (inst in cells and cells[inst].master == settings.diode):
                continue
            misses.add("ties", f"tie net {net} reaches {inst} {pin}, outside the pool")
    report(f"ties: {tied} {free}spare inputs tied in their own group, {untied} not, on {len(tie_nets)} tie nets "
           f"of {min(loads, default=0)} to {max(loads, default=0)} inputs (limit {settings.tie_inputs})")
    misses.close("ties")

    # See that the spare outputs are open
    driving = 0
    for name, (group, kind) in spares.items():
        if kind == tie_type or name in claimed:
            continue
        for pin in masters[cells[name].master].outputs:
            if connected(name, pin):
                driving += 1
                misses.add("outputs", f"output {pin} of {name} drives net {pin_net[(name, pin)]}")
    report(f"outputs: {driving} {free}spare outputs connected")
    misses.close("outputs")

    # Allow only tie nets on the clock, data and scan pins of the spare flops
    flops = [name for name in spares if REGISTER.search(cells[name].master) and name not in claimed]
    for name in flops:
        for pin in FLOP_PINS:
            net = pin_net.get((name, pin))
            if net is not None and net not in tie_nets:
                misses.add("flops", f"{pin} of spare flop {name} is on net {net}")
    report(f"flops: {len(flops)} {free}spare flops, {misses.by_kind['flops']} clock, data or scan pins on other nets")
    misses.close("flops")

    # Find the revision ties and measure them against the register file
    revision = [index for index, name in enumerate(registers) if name.startswith(REVISION_REGISTERS)]
    revision_points = register_points[revision]
    for bit, name in enumerate(REVISION_TIES):
        cell = cells.get(name)
        if cell is None:
            misses.add("revision", f"revision tie {name} is missing")
            continue
        if cell.master != REVISION_MASTER:
            misses.add("revision", f"revision tie {name} is a {cell.master}, not {REVISION_MASTER}")
            continue
        outputs = [pin for pin in masters[cell.master].outputs if connected(name, pin)]
        if len(outputs) != 1:
            misses.add("revision", f"revision tie {name} has {len(outputs)} outputs connected "
                                   f"({' '.join(outputs) or 'none'}), not one")
        elif outputs[0] != ("HI" if settings.revision >> bit & 1 else "LO"):
            misses.add("revision", f"revision tie {name} drives from {outputs[0]}, against bit {bit} of the "
                                   f"RTL's revision 8'h{settings.revision:02x}")
        if not len(revision_points):
            misses.add("revision", f"no {REVISION_REGISTERS} register to measure {name} against")
            continue
        x, y = centre(cell, masters)
        distance = numpy.abs(revision_points - (x, y)).sum(axis=1)
        nearest = int(numpy.argmin(distance))
        report(f"revision tie {name}: {' '.join(outputs) or 'no output'} connected, "
               f"{distance[nearest]:.1f} um from {registers[revision[nearest]]} (limit {REVISION_REACH_UM:g})")
        if distance[nearest] > REVISION_REACH_UM:
            misses.add("revision", f"revision tie {name} lies {distance[nearest]:.1f} um from the nearest "
                                   f"{REVISION_REGISTERS} register, over {REVISION_REACH_UM:g}")
    misses.close("revision")
    return misses, table


# Damaged copies for the self-test

def remove_cells(cells, nets, names):
    names = set(names)
    cells = {name: cell for name, cell in cells.items() if name not in names}
    nets = {net: [(inst, pin) for inst, pin in pins if inst not in names] for net, pins in nets.items()}
    return cells, {net: pins for net, pins in nets.items() if pins}


def first(items, what):
    for item in items:
        return item
    raise CheckError(f"self-test: found no {what} to damage")


def damages(settings, masters, cells, nets, planned, assigned):
    group_name = re.compile(rf"^{re.escape(settings.prefix)}g(\d+)_")
    numbers = sorted({int(match.group(1)) for match in map(group_name.match, cells) if match})
    if not numbers:
        raise CheckError("self-test: zero spare cells")
    middle = f"{settings.prefix}g{numbers[len(numbers) // 2]:02d}_"
    last = f"{settings.prefix}g{numbers[-1]:02d}_"
    taken = set(assigned or ())

    # Take out a group in the middle of the numbering, and the last one
    for label, group in (("a group in the middle", middle), ("the last group", last)):
        removed = [name for name in cells if name.startswith(group)]
        yield (f"{label} ({group.rstrip('_')}) removed", "groups", *remove_cells(cells, nets, removed), assigned)

    # Untie one input of a spare gate
    tie_nets = sorted(net for net in nets if net.startswith(middle) and net.endswith("_lo"))
    damaged = copy.deepcopy(nets)
    load = first((entry for entry in damaged[first(tie_nets, "tie net")]
                  if "_tie_" not in entry[0] and entry[0] not in taken), "tied input")
    damaged[tie_nets[0]].remove(load)
    yield (f"input {load[1]} of {load[0]} untied", "ties", cells, damaged, assigned)

    # Move the loads of one tie cell onto its neighbour, over the bound
    if len(tie_nets) < 2:
        raise CheckError(f"self-test: group {middle.rstrip('_')} has fewer than two tie nets")
    first_net, second_net = tie_nets[:2]
    damaged = copy.deepcopy(nets)
    moved = [entry for entry in damaged[second_net] if "_tie_" not in entry[0]]
    damaged[first_net] += moved
    damaged[second_net] = [entry for entry in damaged[second_net] if entry not in moved]
    loads = sum(1 for inst, _ in damaged[first_net] if "_tie_" not in inst)
    yield (f"{loads} inputs on {first_net}", "ties", cells, damaged, assigned)

    # Drop one revision tie
    yield (f"{REVISION_TIES[3]} removed", "revision", *remove_cells(cells, nets, [REVISION_TIES[3]]), assigned)

    # Move one revision bit's wire to the other output of its tie cell, as a change in metal would
    tie = REVISION_TIES[5]
    damaged = copy.deepcopy(nets)
    for pins in damaged.values():
        for index, (inst, pin) in enumerate(pins):
            if inst == tie and pin in ("HI", "LO"):
                pins[index] = (inst, "LO" if pin == "HI" else "HI")
    yield (f"{tie} rewired to its other output", "revision", cells, damaged, assigned)

    # Take out the join groups, the groups nearest the join fix's registers
    joins = tuple(f"{group}_" for group, kind in planned.items() if kind == "join")
    join = [name for name in cells if joins and name.startswith(joins)]
    yield (f"the {len(joins)} join groups removed", "join", *remove_cells(cells, nets, join), assigned)

    # Drive a net from a spare output
    gate = first((name for name in sorted(cells)
                  if name.startswith(middle) and "_nand2_" in name and name not in taken), "spare nand2")
    damaged = copy.deepcopy(nets)
    damaged["check_used"] = [(gate, masters[cells[gate].master].outputs[0]), ("PIN", "check_used")]
    yield (f"output of {gate} connected", "outputs", cells, damaged, assigned)

    # Put a spare flop on a clock net
    flop = first((name for name in sorted(cells)
                  if name.startswith(middle) and REGISTER.search(cells[name].master) and name not in taken),
                 "spare flop")
    damaged = copy.deepcopy(nets)
    for net, pins in damaged.items():
        if (flop, "CLK") in pins:
            pins.remove((flop, "CLK"))
    damaged["check_clock"] = [(flop, "CLK"), ("PIN", "clk")]
    yield (f"CLK of {flop} on a clock net", "flops", cells, damaged, assigned)
    if assigned is None:
        return

    # List a free spare in the change's table
    spare = first((name for name in sorted(cells)
                   if name.startswith(middle) and "_xor2_1_" in name and name not in taken), "free spare xor2_1")
    table = dict(assigned)
    table[spare] = Assignment("check_unused", cells[spare].master, middle.rstrip("_"))
    yield (f"free {spare} in the table", "used", cells, nets, table)

    # Leave a gate of the change out of its table
    spare = first(sorted(name for name in taken if "_tie_" not in name), "spare in the table")
    table = {name: row for name, row in assigned.items() if name != spare}
    yield (f"{spare} ({assigned[spare].gate}) left out of the table", "used", cells, nets, table)


def selftest(settings, masters, cells, nets, planned, assigned):
    failures = []
    clean, _ = check(settings, masters, cells, nets, planned, assigned, quiet=True)
    if clean.total():
        failures.append("clean layout")
        say(f"self-test: clean layout FAILS with {clean}")
    else:
        say("self-test: clean layout passes")
    for label, kind, damaged_cells, damaged_nets, table in damages(settings, masters, cells, nets, planned, assigned):
        try:
            misses, _ = check(settings, masters, damaged_cells, damaged_nets, planned, table, quiet=True)
        except CheckError as error:
            failures.append(label)
            say(f"self-test: {label}: the check stopped ({error}) instead of reporting a miss")
            continue
        if misses.by_kind[kind] > clean.by_kind[kind]:
            say(f"self-test: {label}: fails as it should, {misses}")
        else:
            failures.append(label)
            say(f"self-test: {label}: NOT caught, {misses}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--groups", required=True, help="group table of the site search")
    parser.add_argument("--table")
    parser.add_argument("--used", help="table of the gates that a change in metal placed on spare cells")
    parser.add_argument("--rtl", default="rtl/reg_file.sv", help="register file that sets the revision")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    started = time.time()
    try:
        settings = read_settings(args.settings, args.rtl)
        masters = read_lef(args.lef)
        planned = read_groups(args.groups)
        cells, nets = read_def(args.def_file, settings.prefix)
        assigned = read_assignment(args.used, settings.prefix) if args.used else None

        if args.selftest:
            failures = selftest(settings, masters, cells, nets, planned, assigned)
            if failures:
                say(f"FAIL self-test, wrong for: {'; '.join(failures)}")
                return 1
            say(f"self-test passed in {time.time() - started:.1f} s")
            return 0

        misses, table = check(settings, masters, cells, nets, planned, assigned)
        if args.table:
            os.makedirs(os.path.dirname(args.table) or ".", exist_ok=True)
            with open(args.table, "w") as handle:
                handle.writelines("\t".join(row) + "\n" for row in table)
            say(f"table in {args.table}")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    if misses.total():
        say(f"FAIL {misses}")
        return 1
    say(f"all checks passed in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
