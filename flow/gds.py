"""GDS merge of the final layout"""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("gds: usage: gds.py DEF KIT_DIR GDS")
    def_path, kit_dir, gds_path = sys.argv[1:]
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")
    cells_ref = os.path.join(pdk, "libs.ref", "sky130_fd_sc_hd")
    sram_ref = os.path.join(pdk, "libs.ref", "sky130_sram_macros")
    srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

    # Read the cell and SRAM layouts that replace the LEF views
    libraries = []
    for path in [os.path.join(cells_ref, "gds", "sky130_fd_sc_hd.gds")] + \
            [os.path.join(sram_ref, "gds", name + ".gds") for name in srams]:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {path}, {library.cells()} cells")
    library_cells = {library.cell(index).name for library in libraries for index in range(library.cells())}

    # Read the DEF with the kit's layer map, so that pins go on the drawing and pin layers and labels on the label layers
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sky130A.map")
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(cells_ref, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                        os.path.abspath(os.path.join(kit_dir, "sky130_fd_sc_hd.lef"))] + \
        [os.path.abspath(os.path.join(kit_dir, "sram", name + ".lef")) for name in srams]
    # Take every master's layout from the GDS, since the SRAM LEFs name no FOREIGN cell
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell in {def_path}, found {[top.name for top in tops]}")
    top = tops[0]

    # Fail on any component whose layout did not come from the kit's GDS
    masters = set()
    with open(def_path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    missing = masters - library_cells
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no GDS layout: {sorted(missing)[:10]}")

    # Count the pins of the top level on the metal pin layers
    pin_count = 0
    for layer, datatype in [(68, 16), (69, 16), (70, 16), (71, 16), (72, 16)]:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            pin_count += top.shapes(index).size()
    print(f"gds: top cell {top.name}, {len(masters)} masters, {pin_count} pin shapes on met1 to met5")
    if pin_count == 0:
        sys.exit("gds: no pin shapes on the metal pin layers")

    layout.write(gds_path)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
