# Cells per band and opening of a placed layout
#
# Run as: python3 flow/band_report.py LAYOUT.def CELLS.lef
# Bands are the spaces between the SRAM rows, named from the south. Beside a row, each
# opening between two SRAMs, or between an SRAM and the die edge, is named by the row and
# its span in x (um). Registers keep their module's name, so the second table gives, for
# the larger modules, the area of their named cells in each place.

import collections
import re
import sys

BANDS = ["edge south", "back south", "street", "back north", "edge north"]


def main():
    layout, cells_lef = sys.argv[1], sys.argv[2]
    text = open(layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_width = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text).group(1)) / units

    # Read cell and SRAM sizes
    sizes = {}
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(cells_lef).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    sram_sizes = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
                  "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}

    # Read the placed instances
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    srams, cells = [], []
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", components):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master in sram_sizes:
            width, height = sram_sizes[master]
            srams.append((x, y, x + width, y + height))
        elif master in sizes and not master.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
            cells.append((name, x, y, sizes[master][0] * sizes[master][1]))
    if len(srams) != 15:
        sys.exit("band_report: %d SRAMs found, 15 expected" % len(srams))

    # Take the rows from the SRAM top edges
    tops = sorted({round(box[3], 2) for box in srams})
    rows = []
    for top in tops:
        members = sorted(box for box in srams if round(box[3], 2) == top)
        rows.append((min(box[1] for box in members), top, members))

    # Name the place of each cell
    def place(x, y):
        if y < rows[0][0]:
            return BANDS[0]
        for index, (bottom, top, members) in enumerate(rows):
            if bottom <= y < top:
                edges = [0.0] + [value for box in members for value in (box[0], box[2])] + [die_width]
                for opening in range(len(edges) // 2):
                    if edges[2 * opening] <= x < edges[2 * opening + 1]:
                        return "R%d x %.0f-%.0f" % (index + 1, edges[2 * opening], edges[2 * opening + 1])
                return "R%d under a shorter SRAM" % (index + 1)
            if index + 1 < len(rows) and top <= y < rows[index + 1][0]:
                return BANDS[index + 1]
        return BANDS[4]

    area = collections.Counter()
    modules = collections.defaultdict(collections.Counter)
    for name, x, y, cell_area in cells:
        where = place(x, y)
        area[where] += cell_area
        name = name.replace("\\", "")
        if "." in name:
            modules[name.split(".")[0]][where] += cell_area

    # Print the area per place, from the south
    total = sum(area.values())
    print("band_report: %d cells, %.0f um2, from %s" % (len(cells), total, layout))
    order = [BANDS[0]]
    for index in range(len(rows)):
        beside = [key for key in area if key.startswith("R%d " % (index + 1))]
        order += sorted(beside, key=lambda key: float(re.findall(r"[\d.]+", key)[1]) if " x " in key else -1)
        order.append(BANDS[index + 1])
    for where in order:
        print("band_report: %-24s %9.0f um2 %5.1f%%" % (where, area[where], 100.0 * area[where] / total))

    # Print the named cells of the larger modules by place
    for module, counts in sorted(modules.items(), key=lambda item: -sum(item[1].values())):
        if sum(counts.values()) < 1000:
            continue
        spread = ", ".join("%s %.0f" % (where, value) for where, value in counts.most_common(5))
        print("band_report: %-20s %8.0f um2 named: %s" % (module, sum(counts.values()), spread))


main()
