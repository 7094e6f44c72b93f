# ECO design file
#
# Run as: python3 flow/eco_design.py COPY_DESIGN COPY_ROOT OUT
# Writes the design file of an ECO's patched copy with every path counted from the project's
# root, as the sign-off command and the synthesis read it there.

import json
import os
import sys


def main():
    copy_design, copy_root, out = sys.argv[1:4]
    with open(copy_design) as handle:
        design = json.load(handle)

    # Point the RTL, bench, data and model into the copy, and keep the plan of the project
    design["files"] = [os.path.join(copy_root, path) for path in design["files"]]
    design["inc"] = [os.path.join(copy_root, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(copy_root, path) for path in bench["files"]]
    bench["inc"] = [os.path.join(copy_root, path) for path in bench["inc"]]
    bench["data"] = [os.path.join(copy_root, path) for path in bench["data"]]
    cases = "+cases=" + os.path.join(copy_root, "tests", "cases")
    bench["plusargs"] = [f"{plusargs} {cases}" for plusargs in bench["plusargs"]]
    design["model"] = os.path.join(copy_root, design["model"])

    with open(out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco-design: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {out}")


if __name__ == "__main__":
    main()
