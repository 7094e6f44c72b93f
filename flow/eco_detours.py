# Detours of nets that a routed repair did not give to the router
#
# Run as: python3 flow/eco_detours.py BEFORE.def AFTER.def TOUCHED.txt
# Compares the routed length of every signal net before and after the repair, leaving out
# the nets listed in TOUCHED.txt (those whose wires the repair destroyed), and prints the
# count of other nets whose length changed and the ten that grew most.

import re
import sys


def routed_lengths(path):
    lengths = {}
    name, lines = None, []
    inside = False
    units = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name, lines = text.split()[1], []
            lines.append(text)
            if text.endswith(";") and name:
                total = 0.0
                for segment in re.split(r"\+ ROUTED|NEW", " ".join(lines))[1:]:
                    previous = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                        if previous is not None:
                            x = previous[0] if x == "*" else float(x)
                            y = previous[1] if y == "*" else float(y)
                            total += abs(x - previous[0]) + abs(y - previous[1])
                        else:
                            x, y = float(x), float(y)
                        previous = (x, y)
                lengths[name] = total / units
                name = None
    if not inside or units is None:
        sys.exit("eco_detours: no units or no NETS section in %s" % path)
    return lengths


before = routed_lengths(sys.argv[1])
after = routed_lengths(sys.argv[2])
touched = set(open(sys.argv[3]).read().split())
changed = []
for name, length in before.items():
    if name in touched or name not in after:
        continue
    if abs(after[name] - length) > 1.0:
        changed.append((after[name] - length, name, length, after[name]))
changed.sort(reverse=True)
print("eco_detours: %d nets, %d given to the router, %d others changed by more than 1 um"
      % (len(before), len(touched), len(changed)))
for growth, name, length, new_length in changed[:10]:
    print("eco_detours: %-28s %8.1f -> %8.1f um (%+.1f)" % (name, length, new_length, growth))
