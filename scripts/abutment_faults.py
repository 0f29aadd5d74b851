#!/usr/bin/env python3
# Bad abstracts and layouts for the abutment checks' fault targets

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"abutment_faults: {text}", flush=True)


def layer_pitch(tech_lef, layer):
    text = Path(tech_lef).read_text()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    pitch = block and re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", block.group(1), re.M)
    if not pitch:
        raise SystemExit(f"abutment_faults: {tech_lef} gives no pitch for {layer}")
    return float(pitch.group(2) or pitch.group(1))


def move_pin(source, target, pin, tracks, tech_lef):
    """Move every shape of one pin of an abstract along y by a number of its layer's tracks."""
    lines = Path(source).read_text().splitlines()
    inside = False
    layer = None
    moved = 0
    step = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
            step = tracks * layer_pitch(tech_lef, layer)
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT  {x0:g} {round(y0 + step, 4):g} {x1:g} {round(y1 + step, 4):g} ;"
            moved += 1
    if not moved:
        raise SystemExit(f"abutment_faults: {source} has no shape of {pin}")
    Path(target).write_text("\n".join(lines) + "\n")
    say(f"{target}: {moved} shapes of {pin} on {layer} moved by {step:g} um in y")


def seam_stubs(source, target, layer, gap, length):
    """Draw a short wire beside both the west and the east edge, each half the gap inside it.

    One copy keeps them a die apart, while two abutted copies bring them within the gap of each other.
    """
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.bbox()
    level, datatype = (int(value) for value in layer.split("/"))
    index = layout.layer(level, datatype)
    inset = round(gap / 2 / layout.dbu)
    width = round(length / layout.dbu)
    reach = round(1.0 / layout.dbu)
    span = round(0.024 / layout.dbu)

    # Take the first height at which neither edge has a shape of the layer within a micron
    for y in range(die.bottom + reach, die.top - width - reach, reach):
        west = db.Box(die.left, y, die.left + span + inset, y + width)
        east = db.Box(die.right - span - inset, y, die.right, y + width)
        if all(db.Region(top.begin_shapes_rec_touching(index, box.enlarged(reach, reach))).is_empty()
               for box in (west, east)):
            break
    else:
        raise SystemExit(f"abutment_faults: no free place for a wire on {layer} at both edges")
    top.shapes(index).insert(db.Box(die.left + inset, y, die.left + inset + span, y + width))
    top.shapes(index).insert(db.Box(die.right - inset - span, y, die.right - inset, y + width))
    layout.write(target)
    say(f"{target}: wires on {layer} {gap / 2:g} um inside the west and east edges at y {y * layout.dbu:g} um")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move_pin")
    move.add_argument("--pin", required=True)
    move.add_argument("--tracks", type=int, default=1)
    move.add_argument("--tech", required=True)
    stubs = commands.add_parser("seam_stubs")
    stubs.add_argument("--layer", default="50/0")
    stubs.add_argument("--gap", type=float, default=0.012)
    stubs.add_argument("--length", type=float, default=0.5)
    for command in (move, stubs):
        command.add_argument("source")
        command.add_argument("target")
    arguments = parser.parse_args()
    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    if arguments.command == "move_pin":
        move_pin(arguments.source, arguments.target, arguments.pin, arguments.tracks, arguments.tech)
    else:
        seam_stubs(arguments.source, arguments.target, arguments.layer, arguments.gap, arguments.length)
    return 0


if __name__ == "__main__":
    sys.exit(main())
