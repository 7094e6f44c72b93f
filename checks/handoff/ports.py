"""Timing model against flat timing, port by port"""

import argparse
import csv
import sys

# Where the model may read a port more kindly than flat timing: a later early output, an
# earlier late output, a shorter setup or hold
KIND = {"setup": -1, "hold": -1, "output_max": -1, "output_min": 1}


def say(text):
    print(f"ports-check: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()

    # Gather every figure by corner, port and view
    figures = {}
    fields = None
    for path in arguments.tables:
        with open(path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            fields = reader.fieldnames
            rows = list(reader)
        if fields != ["corner", "view", "port", "clock", "figure", "ns"] or not rows:
            sys.exit(f"ports-check: {path} is empty or has the header {fields}")
        for row in rows:
            key = (row["corner"], row["port"], row["clock"], row["figure"])
            if row["view"] in figures.setdefault(key, {}):
                sys.exit(f"ports-check: {path} repeats {key} for the {row['view']} view")
            figures[key][row["view"]] = float(row["ns"])

    # Compare the two views wherever both time a port
    faults = []
    worst = {}
    for key, views in sorted(figures.items()):
        corner, port, clock, figure = key
        if figure.startswith("insertion"):
            continue
        if set(views) != {"model", "flat"}:
            faults.append(f"{corner} {port} {figure} is timed in the {' and '.join(views)} view only")
            continue
        if figure == "untimed":
            continue
        kindness = KIND[figure] * (views["model"] - views["flat"]) * 1000
        if kindness > worst.get((corner, figure), (float("-inf"),))[0]:
            worst[(corner, figure)] = (kindness, port, views["model"], views["flat"])
        if kindness > arguments.limit_ps:
            faults.append(f"{corner} {port} {figure}: model {views['model']:.3f} ns, flat {views['flat']:.3f} ns")
    for (corner, figure), (kindness, port, model, flat) in sorted(worst.items()):
        say(f"{corner} {figure:10s} the model is at most {kindness:6.1f} ps kinder, at {port} "
            f"({model:.3f} against {flat:.3f} ns)")

    with open(arguments.out, "w") as out:
        out.write("corner\tport\tclock\tfigure\tmodel_ns\tflat_ns\n")
        for (corner, port, clock, figure), views in sorted(figures.items()):
            model = f"{views['model']:.4f}" if "model" in views else "-"
            flat = f"{views['flat']:.4f}" if "flat" in views else "-"
            out.write(f"{corner}\t{port}\t{clock}\t{figure}\t{model}\t{flat}\n")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    say(f"the model is within {arguments.limit_ps:g} ps of flat timing wherever it reads kinder; wrote {arguments.out}")


if __name__ == "__main__":
    main()
