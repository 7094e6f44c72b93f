# Spare groups marked on a layout picture
#
# Run as: python3 flow/mark_spares.py DEF PICTURE RESOLUTION OUT.png [USED.tsv]
# Draws a ring round each spare group and each revision tie cell on a picture that
# flow/picture.tcl wrote of the same DEF, whose die it centres, and with a change's
# assignment table a yellow dot on each spare cell that the change uses. Needs ImageMagick.

import re
import subprocess
import sys


def main():
    def_path, picture, resolution, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    used = set()
    if len(sys.argv) > 5:
        for line in open(sys.argv[5]):
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 2 and fields[2].startswith("spare_g"):
                used.add(fields[2])
        if not used:
            raise SystemExit(f"mark-spares: no spare cell in {sys.argv[5]}")
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # Find each group's centre and the revision cells
    groups = {}
    revision = []
    changed = []
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        name, x, y = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units
        group = re.match(r"spare_g\d+", name)
        if group:
            groups.setdefault(group.group(0), []).append((x, y))
            if name in used:
                changed.append((x, y))
        elif name.startswith("u_reg_file.u_revision."):
            revision.append((x, y))
    if not groups:
        raise SystemExit(f"mark-spares: no spare cell in {def_path}")

    # Map die coordinates to the picture, whose margins are equal round the die
    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True).stdout
    width, height = (int(v) for v in size.split())
    margin_x = (width - (die[2] - die[0]) / resolution) / 2
    margin_y = (height - (die[3] - die[1]) / resolution) / 2

    def pixel(x, y):
        return margin_x + (x - die[0]) / resolution, height - margin_y - (y - die[1]) / resolution

    draws = []
    for places in groups.values():
        px, py = pixel(sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        draws += ["-stroke", "white", "-draw", f"circle {px:.0f},{py:.0f} {px + 7:.0f},{py:.0f}"]
    for x, y in revision:
        px, py = pixel(x, y)
        draws += ["-stroke", "magenta", "-draw", f"circle {px:.0f},{py:.0f} {px + 4:.0f},{py:.0f}"]
    if used and len(changed) != len(used):
        raise SystemExit(f"mark-spares: {len(used)} spares in the table, {len(changed)} found in {def_path}")
    for x, y in changed:
        px, py = pixel(x, y)
        draws += ["-stroke", "yellow", "-fill", "yellow", "-draw", f"circle {px:.0f},{py:.0f} {px + 2:.0f},{py:.0f}", "-fill", "none"]
    subprocess.run(["convert", picture, "-fill", "none", "-strokewidth", "2"] + draws + [out], check=True)
    print(f"mark-spares: wrote {out} with {len(groups)} groups, {len(revision)} revision cells and {len(changed)} used spares marked")


if __name__ == "__main__":
    main()
