#!/usr/bin/env python3
# Pin places of a layout

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HEADER = """# Pin places
# Each port's layer, rectangle in um and DEF status, as in the signed-off layout of release 1.0, on whose outline a
# top has placed the block: name, layer, x0, y0, x1, y1, status.
# Written by scripts/pin_places.py from the final DEF of release 1.0 (commit f37f3c2, run signoff-10).
"""


def turn(x, y, orient):
    """Turn a pin-relative point by the pin's orientation."""
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the PINS section
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        print(f"pin_places: FAIL: {arguments.def_file} has no UNITS or PINS section")
        return 1
    dbu = int(units.group(1))

    # Take the signal pins, one shape each
    rows = []
    for entry in section.group(1).split(";"):
        name = PIN.search(entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layers = LAYER.findall(entry)
        place = PLACE.search(entry)
        if len(layers) != 1 or not place:
            print(f"pin_places: FAIL: pin {name.group(1)} has {len(layers)} shapes and "
                  f"{'a' if place else 'no'} place")
            return 1
        layer, *box = layers[0]
        status, px, py, orient = place.groups()
        corners = [turn(int(box[0]), int(box[1]), orient), turn(int(box[2]), int(box[3]), orient)]
        xs = sorted(int(px) + x for x, _ in corners)
        ys = sorted(int(py) + y for _, y in corners)
        rows.append(f"{name.group(1)} {layer} {xs[0] / dbu:.3f} {ys[0] / dbu:.3f} {xs[1] / dbu:.3f} "
                    f"{ys[1] / dbu:.3f} {status}")

    with open(arguments.out, "w") as handle:
        handle.write(HEADER)
        handle.write("\n".join(sorted(rows)) + "\n")
    print(f"pin_places: {len(rows)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
