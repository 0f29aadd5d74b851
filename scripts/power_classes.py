#!/usr/bin/env python3
# Power by cell class from sign-off's instance table

import argparse
import csv
import re
import sys

CLASSES = [
    ("macros (kit views)", re.compile(r"^fake")),
    ("registers", re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("clock tree buffers", None),
    ("logic", None),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_)")


def classify(instance, cell):
    for name, pattern in CLASSES:
        if pattern is not None and pattern.match(cell):
            return name
    if TREE_NAME.match(instance):
        return "clock tree buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, for the table")
    arguments = parser.parse_args()

    # Sum each class
    counts = {name: 0 for name, _ in CLASSES}
    watts = {name: 0.0 for name, _ in CLASSES}
    rows = 0
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            print(f"power_classes: FAIL: {arguments.instances} has no instance, cell and total_w columns")
            return 1
        for number, row in enumerate(reader, 2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                print(f"power_classes: FAIL: {arguments.instances} line {number} can't be read")
                return 1
            rows += 1
            if PHYSICAL.match(row["cell"]):
                continue
            name = classify(row["instance"], row["cell"])
            counts[name] += 1
            watts[name] += total
    if rows == 0:
        print(f"power_classes: FAIL: {arguments.instances} lists no instance")
        return 1

    # Print the table
    whole = sum(watts.values())
    print(f"power by class, run {arguments.run}, from {arguments.instances} ({rows} rows)")
    print(f"{'class':<20} {'instances':>9} {'mW':>7} {'share':>6}")
    for name, _ in CLASSES:
        print(f"{name:<20} {counts[name]:>9,} {watts[name] * 1e3:>7.1f} {100 * watts[name] / whole:>5.0f}%")
    print(f"{'total':<20} {sum(counts.values()):>9,} {whole * 1e3:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
