"""One-instance wrapper of the block, from its abstract"""

import re
import sys


def read_pins(lef_path):
    pins = []
    pin = None
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = {"name": words[1]}
            elif pin and words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1].lower()
            elif pin and words[:1] == ["USE"]:
                pin["use"] = words[1].lower()
            elif pin and words == ["END", pin["name"]]:
                pins.append(pin)
                pin = None
    return pins


def main():
    if len(sys.argv) != 4:
        sys.exit("wrapper: usage: wrapper.py LEF MODULE VERILOG")
    lef_path, module, verilog_path = sys.argv[1:]

    # Gather the signal pins into ports and buses
    ports = {}
    for pin in read_pins(lef_path):
        if pin.get("use") != "signal":
            continue
        if pin.get("direction") not in ("input", "output"):
            sys.exit(f"wrapper: pin {pin['name']} has direction {pin.get('direction')}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        port = ports.setdefault(name, {"direction": pin["direction"], "bits": []})
        if port["direction"] != pin["direction"]:
            sys.exit(f"wrapper: bus {name} mixes directions")
        if bit is not None:
            port["bits"].append(bit)
    if not ports:
        sys.exit(f"wrapper: no signal pins in {lef_path}")

    # Write the top with one instance, every pin on a port of the same name
    declarations = []
    for name, port in sorted(ports.items()):
        bits = port["bits"]
        if bits and sorted(bits) != list(range(len(bits))):
            sys.exit(f"wrapper: bus {name} has gaps")
        width = f"[{len(bits) - 1}:0] " if bits else ""
        declarations.append(f"  {port['direction']} {width}{name}")
    connections = [f"    .{name}({name})" for name in sorted(ports)]
    with open(verilog_path, "w") as out:
        out.write(f"module {module} (\n" + ",\n".join(declarations) + "\n);\n\n")
        out.write("  edc_top u_edc (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"wrapper: wrote {verilog_path} with {len(ports)} ports")


if __name__ == "__main__":
    main()
