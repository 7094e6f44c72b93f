# Congestion and cell density map of a global-route run
#
# Run as: python3 flow/congestion_map.py FLOW_DIR OUT.png
# Reads FLOW_DIR/1_floorplan.def for the die and SRAMs, 6_cts.def for the cells and
# congestion.rpt for the gcells over capacity. SRAMs are blue, cells green (brighter where
# denser), and gcells over capacity yellow to red by their overflow. Needs ImageMagick.

import os
import re
import subprocess
import sys

SRAM_SIZES = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
    "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
}
SCALE = 4.0


def main():
    flow, out = sys.argv[1], sys.argv[2]
    floorplan = open(flow + "/1_floorplan.def").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", floorplan).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", floorplan).groups()]
    width, height = int(die[2] / SCALE) + 1, int(die[3] / SCALE) + 1
    image = [[(30, 30, 30)] * width for _ in range(height)]

    # Draw the cells by count per pixel
    placed = open(flow + "/6_cts.def").read()
    components = placed[placed.index("\nCOMPONENTS"):placed.index("END COMPONENTS")]
    density = [[0] * width for _ in range(height)]
    for match in re.finditer(r"- \S+ (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        if match.group(1) in SRAM_SIZES or "fill" in match.group(1) or "tap" in match.group(1):
            continue
        x, y = int(int(match.group(2)) / units / SCALE), int(int(match.group(3)) / units / SCALE)
        if 0 <= x < width and 0 <= y < height:
            density[y][x] += 1
    for y in range(height):
        for x in range(width):
            if density[y][x]:
                image[y][x] = (0, min(255, 60 + 25 * density[y][x]), 0)

    # Draw the SRAMs
    for match in re.finditer(r"- \S+u_macro (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", floorplan):
        sram_width, sram_height = SRAM_SIZES[match.group(1)]
        x0, y0 = int(match.group(2)) / units, int(match.group(3)) / units
        for y in range(int(y0 / SCALE), int((y0 + sram_height) / SCALE)):
            for x in range(int(x0 / SCALE), int((x0 + sram_width) / SCALE)):
                image[y][x] = (60, 60, 140)

    # Draw the gcells over capacity
    # The router writes no report when no gcell is over capacity
    report = ""
    if os.path.exists(flow + "/congestion.rpt"):
        report = open(flow + "/congestion.rpt").read()
    else:
        print("congestion-map: no congestion report in %s, so no gcell is drawn over capacity" % flow)
    over = 0
    for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
        amount = int(match.group(1))
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
        shade = min(1.0, amount / 10.0)
        for y in range(int(y0 / SCALE), min(height, int(y1 / SCALE) + 1)):
            for x in range(int(x0 / SCALE), min(width, int(x1 / SCALE) + 1)):
                image[y][x] = (255, int(255 * (1 - shade)), 0)
        over += 1

    # Write north up, and convert
    with open(out + ".ppm", "w") as picture:
        picture.write(f"P3 {width} {height} 255\n")
        for y in range(height - 1, -1, -1):
            picture.write(" ".join(f"{r} {g} {b}" for r, g, b in image[y]) + "\n")
    subprocess.run(["convert", out + ".ppm", out], check=True)
    print(f"congestion-map: {over} gcells over capacity, written to {out}")


if __name__ == "__main__":
    main()
