# Spare group sites
#
# Run as: python3 flow/spare_sites.py DEF LEF SETTINGS_JSON OUT_TCL OUT_TSV

import json
import re
import sys

import numpy


def read_lef(path):
    masters = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        inputs = []
        for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", body, re.S):
            pin_name, pin_body = pin.groups()
            if "DIRECTION INPUT" in pin_body and "USE POWER" not in pin_body and "USE GROUND" not in pin_body:
                inputs.append(pin_name)
        masters[name] = (float(size.group(1)), float(size.group(2)), inputs)
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(y) / units, int(x) / units, (int(x) + int(count) * int(step)) / units, orient))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, status, x, y = match.groups()
        cells.append((name, master, status, int(x) / units, int(y) / units))
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section):
            blockages.append(tuple(int(value) / units for value in match.groups()))
    return units, rows, cells, blockages


def greedy_cover(points, candidates, radius, chosen, free, clearance):
    """Pick free candidate centres until every point lies within radius of one (Manhattan)."""
    covered = numpy.zeros(len(points), dtype=bool)
    for centre in chosen:
        covered |= numpy.abs(points - centre).sum(axis=1) <= radius
    picked = []
    while len(points) and not covered.all():
        left = points[~covered]
        gains = numpy.zeros(len(candidates), dtype=int)
        for start in range(0, len(left), 512):
            block = left[start:start + 512]
            distance = numpy.abs(candidates[:, None, :] - block[None, :, :]).sum(axis=2, dtype=numpy.float32)
            gains += (distance <= radius).sum(axis=1)
        gains[~free] = 0
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            for x, y in left:
                print(f"spare-sites: register at ({x:.1f}, {y:.1f}) lies beyond {radius} um of every site")
            break
        picked.append(candidates[best])
        take(candidates, free, candidates[best], clearance)
        covered |= numpy.abs(points - candidates[best]).sum(axis=1) <= radius
    return picked


def take(candidates, free, centre, clearance):
    """Keep other groups off the footprint of a group just placed."""
    free &= ~((numpy.abs(candidates[:, 0] - centre[0]) < clearance[0]) &
              (numpy.abs(candidates[:, 1] - centre[1]) < clearance[1]))


def main():
    def_path, lef_path, settings_path, out_tcl, out_tsv = sys.argv[1:6]
    settings = json.load(open(settings_path))
    masters = read_lef(lef_path)
    units, rows, cells, blockages = read_def(def_path)
    site = 0.46
    row_height = 2.72
    prefix = settings["prefix"]
    mix = settings["mix"]
    tie_master = settings["tie_master"]
    near_prefixes = settings["near_modules"]
    margin = settings["movement_margin_um"]

    # Split the registers into those near the planned changes and the rest
    registers = [(name, x, y) for name, master, status, x, y in cells
                 if re.search(r"__(s?df|edf|sdl)", master) and not name.startswith(prefix)]
    near = numpy.array([(x, y) for name, x, y in registers
                        if any(name.lstrip("\\").startswith(p) for p in near_prefixes)])
    far = numpy.array([(x, y) for name, x, y in registers])
    print(f"spare-sites: {len(registers)} registers, {len(near)} of them near the planned changes")

    # Group footprints from the mixes, with a free site beside every cell and two beside a tie
    mixes = {}
    for kind, mix in (("general", settings["mix"]), ("join", settings["join_mix"])):
        cells_of_kind = []
        for master, count in mix:
            cells_of_kind += [master] * count
        inputs = sum(len(masters[master][2]) for master in cells_of_kind if master not in settings["untied"])
        cells_of_kind += [tie_master] * -(-inputs // settings["tie_inputs"])
        mixes[kind] = cells_of_kind
    width_needed = max(sum(masters[master][0] + (3 * site if master == tie_master else site) for master in cells_of_kind)
                       for cells_of_kind in mixes.values())
    group_rows = settings["group_rows"]
    group_width = width_needed / group_rows * 1.6

    # Fixed cells and blockages that a group must keep clear of, by row
    occupied = {}
    for name, master, status, x, y in cells:
        if status in ("FIXED", "FIRM") and master in masters:
            occupied.setdefault(round(y, 3), []).append((x, x + masters[master][0]))
    rows_at = {}
    for y, x0, x1, orient in rows:
        rows_at.setdefault(round(y, 3), []).append((x0, x1, orient))

    def free_span(y, x0, x1):
        if not any(a <= x0 and x1 <= b for a, b, o in rows_at.get(round(y, 3), [])):
            return False
        for bx0, by0, bx1, by1 in blockages:
            if bx0 < x1 and x0 < bx1 and by0 < y + row_height and y < by1:
                return False
        return True

    # Candidate centres on a grid, where a whole group fits in free rows
    step = settings["candidate_step_um"]
    row_ys = sorted(rows_at)
    right = max(x1 for y, x0, x1, orient in rows)
    stride = max(1, round(step / row_height))
    candidates = []
    for index in range(0, len(row_ys) - group_rows + 1, stride):
        ys = row_ys[index:index + group_rows]
        if abs(ys[-1] - ys[0] - (group_rows - 1) * row_height) > 0.01:
            continue
        x = step / 2
        while x < right:
            if all(free_span(y, x - group_width / 2, x + group_width / 2) for y in ys):
                candidates.append((x, ys[0] + group_rows * row_height / 2))
            x += step
    candidates = numpy.array(sorted(set(candidates)))
    free = numpy.ones(len(candidates), dtype=bool)
    clearance = (group_width + 2 * site, group_rows * row_height + 1.0)
    print(f"spare-sites: {len(candidates)} candidate centres, groups in {group_rows} rows of {group_width:.1f} um")

    # Put the join groups nearest the registers of the planned join fix
    join = numpy.array([(x, y) for name, x, y in registers
                        if any(name.lstrip("\\").startswith(p) for p in settings["join_registers"])])
    if len(join) == 0:
        raise SystemExit("spare-sites: no register of the planned join fix")
    centroid = join.mean(axis=0)
    join_sites = []
    for index in numpy.argsort(numpy.abs(candidates - centroid).sum(axis=1)):
        if len(join_sites) == settings["join_groups"]:
            break
        if free[index]:
            join_sites.append(candidates[index])
            take(candidates, free, candidates[index], clearance)
    print(f"spare-sites: {len(join_sites)} join groups round ({centroid[0]:.1f}, {centroid[1]:.1f}), "
          f"the mean place of {len(join)} registers")

    # Cover the near registers first, then every register
    near_sites = greedy_cover(near, candidates, settings["near_um"] - margin, [], free, clearance)
    far_sites = greedy_cover(far, candidates, settings["far_um"] - margin, near_sites, free, clearance)
    sites = [(c, "join") for c in join_sites] + [(c, "near") for c in near_sites] + [(c, "far") for c in far_sites]
    print(f"spare-sites: {len(near_sites)} near groups within {settings['near_um'] - margin} um, "
          f"{len(far_sites)} more within {settings['far_um'] - margin} um")

    # Lay each group's cells out in its rows, clear of taps and with a site between cells
    placed = []
    tie_lists = []
    table = ["group\tkind\tx_um\ty_um\tcells\tarea_um2"]
    for number, (centre, kind) in enumerate(sites):
        cx, cy = float(centre[0]), float(centre[1])
        base = min(row_ys, key=lambda y: abs(y - (cy - group_rows * row_height / 2)))
        # Let a group crowded by taps spill into the next two rows where they are free
        ys = [y for y in row_ys if base - 0.01 <= y < base + (group_rows + 2) * row_height - 0.01]
        ys = [y for index, y in enumerate(ys)
              if index < group_rows or free_span(y, cx - group_width / 2, cx + group_width / 2)]
        group = f"{prefix}g{number:02d}"
        queue = list(mixes["join" if kind == "join" else "general"])
        counts = {}
        names = []
        area = 0.0
        for y in ys:
            if not queue:
                break
            orient = next(o for a, b, o in rows_at[round(y, 3)] if a <= cx <= b)
            x = round((cx - group_width / 2) / site) * site
            row_start = x
            previous = None
            limit = cx + group_width / 2
            while queue:
                master = queue[0]
                width = masters[master][0]
                if x + width > limit:
                    break
                gap = 2 * site if master == tie_master or previous == tie_master else site
                if x < row_start + gap:
                    x = row_start + gap
                    continue
                span = (x - gap, x + width + gap)
                if any(a < span[1] and span[0] < b for a, b in occupied.get(round(y, 3), [])):
                    x += site
                    continue
                queue.pop(0)
                previous = master
                short = master.split("__")[1]
                counts[short] = counts.get(short, 0) + 1
                kind_name = "tie" if master == tie_master else short
                name = f"{group}_{kind_name}_{counts[short] - 1}"
                placed.append((name, master, x, y, orient))
                names.append((name, master))
                occupied.setdefault(round(y, 3), []).append((x, x + width))
                area += width * row_height
                x += width + site
        if queue:
            raise SystemExit(f"spare-sites: group {group} at ({cx:.1f}, {cy:.1f}) has no room for {len(queue)} cells")

        # Tie the inputs of the group, a bounded number on each tie cell
        pins = [(name, pin) for name, master in names if master != tie_master and master not in settings["untied"]
                for pin in masters[master][2]]
        tie_names = [name for name, master in names if master == tie_master]
        for index, tie in enumerate(tie_names):
            tie_lists.append((tie, pins[index * settings["tie_inputs"]:(index + 1) * settings["tie_inputs"]]))
        table.append(f"{group}\t{kind}\t{cx:.1f}\t{cy:.1f}\t{len(names)}\t{area:.1f}")

    # Write the cells and ties for the layout stage, and the group table
    with open(out_tcl, "w") as handle:
        handle.write("# Generated by flow/spare_sites.py\n")
        handle.write("set spare_cells {\n")
        for name, master, x, y, orient in placed:
            handle.write(f"    {{{name} {master} {int(round(x * units))} {int(round(y * units))} {orient}}}\n")
        handle.write("}\nset spare_ties {\n")
        for tie, pins in tie_lists:
            flat = " ".join(f"{name} {pin}" for name, pin in pins)
            handle.write(f"    {{{tie} {{{flat}}}}}\n")
        handle.write("}\n")
    with open(out_tsv, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print(f"spare-sites: {len(placed)} cells in {len(sites)} groups")


if __name__ == "__main__":
    main()
