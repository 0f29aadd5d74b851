#!/usr/bin/env python3
# Ring abutment check

import argparse
import math
import re
import sys
from pathlib import Path

RING = re.compile(r"ring_(in|out)_(\w+)\[(\d+)\]")
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


class CheckError(Exception):
    pass


def say(text):
    print(f"abutment: {text}", flush=True)


class Shape:
    def __init__(self, owner, layer, box):
        self.owner = owner
        self.layer = layer
        self.box = box

    def moved(self, dx):
        x0, y0, x1, y1 = self.box
        return Shape(self.owner, self.layer, (x0 + dx, y0, x1 + dx, y1))

    def show(self, units):
        return f"{self.owner} {self.layer} ({' '.join(f'{value / units:g}' for value in self.box)})"


def gap(first, second):
    """Return the distance between two boxes, 0 where they touch or overlap."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def least_spacing(tech_lef, units):
    """Return {layer: least spacing in database units, or None} from each layer's SPACING and SPACINGTABLE."""
    path = Path(tech_lef)
    if not path.is_file():
        raise CheckError(f"{tech_lef}: no such file")
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", path.read_text(), re.M | re.S):
        body = re.sub(r'"[^"]*"', "", re.sub(r"#[^\n]*", "", body))
        values = [float(value) for value in re.findall(r"(?:^|;)\s*SPACING\s+([\d.]+)", body)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+WIDTH\s+[\d.]+\s+([\d.]+)", body)
        if table:
            values.append(float(table.group(1)))
        found[name] = round(min(values) * units) if values else None
    if not any(found.values()):
        raise CheckError(f"{tech_lef}: no layer with a spacing")
    return found


# Abstract

def read_lef(path):
    """Return (units, (width, height), [Shape]) of the one macro, pins named by pin and the obstruction as OBS."""
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    units = size = None
    shapes = []
    owner = layer = None
    macros = 0
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        elif key == "MACRO":
            macros += 1
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            owner, section = words[1], "pin"
        elif key == "OBS":
            owner, section, layer = "OBS", "obs", None
        elif key == "PORT":
            layer = None
        elif key == "LAYER" and section is not None:
            layer = words[1]
        elif key == "RECT" and section is not None:
            if layer is None or len(words) != 5:
                raise CheckError(f"{path}:{number}: unread shape: {line.strip()}")
            shapes.append(Shape(owner, layer, tuple(float(value) for value in words[1:])))
        elif key in ("POLYGON", "VIA", "PATH") and section is not None:
            raise CheckError(f"{path}:{number}: unread shape: {line.strip()}")
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "END" and section == "pin" and words[1:] == [owner]:
            section = None
    if units is None or size is None or macros != 1:
        raise CheckError(f"{path}: no units, no size or not one macro")
    if not any(shape.owner == "OBS" for shape in shapes):
        raise CheckError(f"{path}: no obstruction")
    for shape in shapes:
        shape.box = tuple(round(value * units) for value in shape.box)
    return units, (round(size[0] * units), round(size[1] * units)), shapes


# Layout

def read_def(path):
    """Return (units, (width, height), [Shape]) of the DEF's pins, placed on the die."""
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    units = die = None
    shapes = []
    inside = False
    pins = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise CheckError(f"{path}: die area not a rectangle from the origin: {line.strip()}")
                die = tuple(numbers[2:])
            elif words[:1] == ["PINS"]:
                inside, pins = True, int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                text.append(line)
    if units is None or die is None or pins is None:
        raise CheckError(f"{path}: no units, die area or pins")
    records = [record for record in " ".join(text).split(";") if record.strip()]
    if len(records) != pins:
        raise CheckError(f"{path}: {len(records)} pins read of the {pins} declared")
    for record in records:
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            raise CheckError(f"{path}: unread pin: {record.strip()[:80]}")
        for port in re.split(r"\+\s+PORT\b", record):
            rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if rects and not place:
                raise CheckError(f"{path}: pin {name.group(1)} has a shape but no place")
            if not rects:
                continue
            if place.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}: pin {name.group(1)} has an unknown orientation {place.group(3)}")
            a, b, c, d = ORIENTATIONS[place.group(3)]
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corner in rects:
                x0, y0, x1, y1 = (int(value) for value in corner)
                xs = [a * px + b * py for px, py in ((x0, y0), (x1, y1))]
                ys = [c * px + d * py for px, py in ((x0, y0), (x1, y1))]
                shapes.append(Shape(name.group(1).replace("\\", ""), layer,
                                    (x + min(xs), y + min(ys), x + max(xs), y + max(ys))))
    return units, die, shapes


# Checks

class Checker:
    def __init__(self, source, units, die, shapes, spacing):
        self.source = source
        self.units = units
        self.width, self.height = die
        self.shapes = shapes
        self.spacing = spacing
        self.problems = []
        self.rings = {}

    def fail(self, text):
        self.problems.append(text)
        say(f"FAIL {self.source}: {text}")

    def um(self, value):
        return f"{value / self.units:g}"

    def clearance(self, layer):
        """Half the layer's least spacing; a layer without one must only not touch the edge."""
        spacing = self.spacing.get(layer)
        return 1 if spacing is None else -(-spacing // 2)

    def ring_pins(self):
        """Pair every ring pin with its partner and hold both to one shape, flush with its own edge."""
        for shape in self.shapes:
            match = RING.fullmatch(shape.owner)
            if match:
                self.rings.setdefault(shape.owner, []).append(shape)
        if not self.rings:
            self.fail("no ring pins")
            return []
        pairs = []
        for name, shapes in sorted(self.rings.items()):
            direction = RING.fullmatch(name).group(1)
            if len(shapes) != 1:
                self.fail(f"{name} has {len(shapes)} shapes, not one")
                continue
            partner = self.partner(name)
            if partner not in self.rings:
                self.fail(f"{name} has no partner {partner}")
            box = shapes[0].box
            if direction == "in" and box[0] != 0:
                self.fail(f"{name} is not flush with the west edge: {shapes[0].show(self.units)}")
            if direction == "out" and box[2] != self.width:
                self.fail(f"{name} is not flush with the east edge: {shapes[0].show(self.units)}")
            if direction == "out" and partner in self.rings and len(self.rings[partner]) == 1:
                pairs.append((shapes[0], self.rings[partner][0]))
        say(f"{self.source}: {len(self.rings)} ring pins, {len(pairs)} pairs")
        return pairs

    def partners(self, pairs):
        """Hold ring_out[i] to the layer, width and y of ring_in[i]."""
        matched = 0
        for out, into in pairs:
            if out.layer != into.layer:
                self.fail(f"{out.owner} is on {out.layer}, {into.owner} on {into.layer}")
            elif (out.box[1], out.box[3]) != (into.box[1], into.box[3]):
                self.fail(f"{out.owner} spans y {self.um(out.box[1])} to {self.um(out.box[3])}, "
                          f"{into.owner} y {self.um(into.box[1])} to {self.um(into.box[3])}")
            else:
                matched += 1
        say(f"{self.source}: {matched} of {len(pairs)} ring_out pins have the layer, width and y of their ring_in")

    def edges(self):
        """Keep every other shape half its layer's least spacing from the west and east edges."""
        near = 0
        for shape in self.shapes:
            if shape.owner in self.rings:
                continue
            clear = self.clearance(shape.layer)
            if shape.box[0] < clear or shape.box[2] > self.width - clear:
                near += 1
                if near <= 20:
                    self.fail(f"{shape.show(self.units)} is within {self.um(clear)} of the west or east edge")
        if near > 20:
            self.fail(f"{near - 20} more shapes near the west or east edge")
        say(f"{self.source}: {len(self.shapes) - len(self.rings)} other shapes checked against the west and east "
            f"edges, {near} too near")

    def seam(self):
        """Place B against A's east edge and judge every pair of shapes across the seam."""
        reach = max(value for value in self.spacing.values() if value is not None)
        east = [shape for shape in self.shapes if shape.box[2] > self.width - reach]
        west = [shape.moved(self.width) for shape in self.shapes if shape.box[0] < reach]
        pins = {shape.owner: shape for shape in self.shapes if shape.owner in self.rings}
        met = set()
        close = excused = 0
        for left in east:
            for right in west:
                if left.layer != right.layer:
                    continue
                spacing = self.spacing.get(left.layer) or 1
                distance = gap(left.box, right.box)
                if distance >= spacing:
                    continue
                pair = f"{left.show(self.units)} of A and {right.show(self.units)} of B"
                partner = self.partner(left.owner)
                if partner == right.owner:
                    if left.box[2] == self.width == right.box[0] and (left.box[1], left.box[3]) == (right.box[1], right.box[3]):
                        met.add(left.owner)
                    else:
                        self.fail(f"{pair} are partners that do not meet exactly")
                    continue
                if self.covers(left, self.partner(right.owner), pins, 0) or self.covers(right, partner, pins, self.width):
                    excused += 1
                    continue
                close += 1
                kind = "touch" if distance == 0 else f"are {self.um(distance)} apart, under {self.um(spacing)}"
                self.fail(f"{pair} {kind}")
        apart = sorted(name for name in self.rings if name.startswith("ring_out_") and name not in met)
        for name in apart[:20]:
            self.fail(f"{name} of A does not meet {self.partner(name)} of B")
        if len(apart) > 20:
            self.fail(f"{len(apart) - 20} more ring_out pins do not meet their partners")
        say(f"seam of two copies of {self.source}: {len(met)} ring pairs meet, {len(apart)} do not, {close} other "
            f"pairs touch or are too close, {excused} pairs of a ring pin and its partner's cover")

    def partner(self, name):
        match = RING.fullmatch(name)
        if not match:
            return None
        direction, bus, bit = match.groups()
        return f"ring_{'out' if direction == 'in' else 'in'}_{bus}[{bit}]"

    def covers(self, shape, pin, pins, dx):
        """Tell whether the shape lies over the pin of its own copy.

        An obstruction that covers a ring pin stands for that pin's own wire as well, and the abstract can't tell the
        two apart, so a ring pin across the seam is not judged against its partner's cover.
        """
        if shape.owner != "OBS" or pin is None or pin not in pins or pins[pin].layer != shape.layer:
            return False
        return gap(shape.box, pins[pin].moved(dx).box) == 0


def check(source, units, die, shapes, spacing, seam):
    checker = Checker(source, units, die, shapes, spacing)
    say(f"{source}: die {checker.um(die[0])} x {checker.um(die[1])} um, {len(shapes)} shapes")
    pairs = checker.ring_pins()
    checker.partners(pairs)
    checker.edges()
    if seam:
        checker.seam()
    return checker.problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="the block's abstract")
    parser.add_argument("--def", dest="def_file", help="the block's final DEF")
    parser.add_argument("--tech", required=True)
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.def_file:
        parser.error("give --lef, --def or both")

    problems = []
    dies = {}
    try:
        if arguments.lef:
            units, die, shapes = read_lef(arguments.lef)
            dies[arguments.lef] = (die[0] / units, die[1] / units)
            spacing = least_spacing(arguments.tech, units)
            problems += check(arguments.lef, units, die, shapes, spacing, seam=True)
        if arguments.def_file:
            units, die, shapes = read_def(arguments.def_file)
            dies[arguments.def_file] = (die[0] / units, die[1] / units)
            spacing = least_spacing(arguments.tech, units)
            problems += check(arguments.def_file, units, die, shapes, spacing, seam=False)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    if len(set(dies.values())) > 1:
        problems.append("the abstract and the DEF differ in size")
        say(f"FAIL: the abstract and the DEF differ in size: {dies}")
    if problems:
        say(f"FAIL: {len(problems)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
