"""Pin access in the block abstract"""

import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
DBU = 1000


def say(text):
    print(f"abstract: {text}", flush=True)


def widest_spacing(tech_lef):
    """Largest spacing of each routing layer, the one that a wide obstruction is held to"""
    spacings = {}
    layer = None
    in_table = False
    with open(tech_lef) as text:
        for line in text:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                in_table = False
            elif words[:1] == ["END"]:
                layer = None
            elif layer in ROUTING_LAYERS and words[:1] == ["SPACINGTABLE"]:
                in_table = True
            elif layer in ROUTING_LAYERS and in_table and words[:1] == ["WIDTH"]:
                spacing = float(words[2].rstrip(";"))
                spacings[layer] = max(spacings.get(layer, 0.0), spacing)
                in_table = not line.rstrip().endswith(";")
    missing = [name for name in ROUTING_LAYERS if name not in spacings]
    if missing:
        sys.exit(f"abstract: no spacing table for {missing} in {tech_lef}")
    return spacings


def read_abstract(path):
    """The block size, the pin shapes by layer and the text around the obstructions"""
    with open(path) as text:
        lines = text.read().split("\n")
    size = None
    pins = {}
    head, tail = None, None
    pin = layer = None
    in_port = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["PORT"]:
            in_port = True
        elif pin and in_port and words == ["END"]:
            in_port = False
        elif pin and in_port and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and in_port and words[:1] == ["RECT"]:
            box = [float(value) for value in words[1:5]]
            pins.setdefault(layer, []).append((pin, box))
        elif words == ["OBS"]:
            head = index
        elif head is not None and tail is None and words == ["END"]:
            tail = index
    if size is None or head is None or tail is None:
        sys.exit(f"abstract: {path} has no SIZE or no OBS section")
    return size, pins, lines[:head], lines[tail + 1:]


def main():
    if len(sys.argv) != 4:
        sys.exit("abstract: usage: abstract.py RAW_LEF TECH_LEF LEF")
    raw_path, tech_lef, lef_path = sys.argv[1:]
    spacings = widest_spacing(tech_lef)
    (width, height), pins, head, tail = read_abstract(raw_path)
    die = db.Region(db.Box(0, 0, round(width * DBU), round(height * DBU)))
    say(f"block {width} x {height} um, {sum(len(shapes) for shapes in pins.values())} pin shapes")

    # Block each routing layer over the die, less each pin and its spacing
    obstruction = ["  OBS"]
    for layer in ROUTING_LAYERS:
        notches = db.Region()
        for pin, box in pins.get(layer, []):
            notches.insert(db.Box(*[round(value * DBU) for value in box]))
        margin = round(spacings[layer] * DBU)
        blocked = (die - notches.sized(margin)).merged()
        boxes = []
        for polygon in blocked.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if piece.area() != box.area():
                    sys.exit(f"abstract: a piece of the {layer} obstruction is not a rectangle")
                boxes.append(box)
        if (db.Region(boxes).merged() ^ blocked).area():
            sys.exit(f"abstract: the {layer} rectangles differ from the obstruction")
        obstruction.append(f"    LAYER {layer} ;")
        for box in boxes:
            corners = [box.left, box.bottom, box.right, box.top]
            obstruction.append("     RECT  " + " ".join(f"{value / DBU:.3f}" for value in corners) + " ;")
        say(f"{layer}: {len(pins.get(layer, []))} pins kept open by {margin / DBU:g} um, {len(boxes)} rectangles")
    obstruction.append("  END")

    with open(lef_path, "w") as out:
        out.write("\n".join(head + obstruction + tail))
    say(f"wrote {lef_path}")


if __name__ == "__main__":
    main()
