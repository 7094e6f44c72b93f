"""Read-back of the hand-off GDS against the abstract"""

import os
import sys

import klayout.db as db

# Metal layers of the kit's GDS: drawing, pin and label datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5


def say(text):
    print(f"gds-check: {text}", flush=True)


def read_abstract(path):
    size = None
    pins = []
    pin = layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                pins.append((pin, layer, [float(value) for value in words[1:5]]))
    if size is None or not pins:
        sys.exit(f"gds-check: no SIZE or no pins in {path}")
    return size, pins


def faults(layout, size, pins):
    found = []
    tops = layout.top_cells()
    if [top.name for top in tops] != ["edc_top"]:
        return [f"top cells {[top.name for top in tops]}, expected edc_top alone"]
    top = tops[0]
    dbu = layout.dbu
    width, height = (round(value / dbu) for value in size)
    if top.bbox() != db.Box(0, 0, width, height):
        found.append(f"outline {top.bbox()} differs from the abstract's {size[0]} x {size[1]} um")

    # Each pin shape stands on its pin datatype, inside drawn metal, with its name as a label
    labels = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault((name, shape.text.string), []).append(shape.text.position())
    pin_shapes = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, PIN)
        pin_shapes[name] = db.Region(top.shapes(index)) if index is not None else db.Region()
    labelled = set()
    for pin, layer, rect in pins:
        if layer not in METALS:
            found.append(f"{pin} is on {layer}, which the decks read as no metal")
            continue
        area = db.Box(*[round(value / dbu) for value in rect])
        box = db.Region(area)
        if not (box - pin_shapes[layer]).is_empty():
            found.append(f"{pin} on {layer} at {rect} has no shape on the pin datatype {PIN}")
        drawing_index = layout.find_layer(METALS[layer], DRAWING)
        drawing = db.Region()
        if drawing_index is not None:
            drawing = db.Region(top.begin_shapes_rec_touching(drawing_index, area))
        if not (box - drawing).is_empty():
            found.append(f"{pin} on {layer} at {rect} is not drawn on datatype {DRAWING}")
        if any(box.bbox().contains(position) for position in labels.get((layer, pin), [])):
            labelled.add(pin)
    for pin in sorted({pin for pin, _, _ in pins} - labelled):
        found.append(f"{pin} has no label inside any of its shapes")
    say(f"{len(pins)} pin shapes of {len({pin for pin, _, _ in pins})} pins held to the GDS")
    return found


def main():
    handoff_dir = os.environ["HANDOFF_DIR"]
    selftest = os.environ.get("CHECK_SELFTEST") == "1"
    size, pins = read_abstract(os.path.join(handoff_dir, "edc_top.lef"))
    layout = db.Layout()
    layout.read(os.path.join(handoff_dir, "edc.gds"))
    say(f"read edc.gds, {layout.cells()} cells")

    # Take away one signal pin's label, and see the check find it
    if selftest:
        pin, layer, rect = next(item for item in pins if item[0] not in ("VPWR", "VGND"))
        top = layout.top_cells()[0]
        shapes = top.shapes(layout.find_layer(METALS[layer], LABEL))
        doomed = [shape for shape in shapes.each() if shape.is_text() and shape.text.string == pin]
        for shape in doomed:
            shapes.erase(shape)
        say(f"self-test: took away {len(doomed)} labels of {pin}")
        found = faults(layout, size, pins)
        for fault in found:
            say(f"self-test: found {fault}")
        if not found:
            sys.exit("gds-check: FAIL self-test: the missing label was not found")
        say("self-test passed")
        return

    found = faults(layout, size, pins)
    for fault in found:
        say(f"FAIL {fault}")
    if found:
        sys.exit(1)
    say("all checks passed")


if __name__ == "__main__":
    main()
