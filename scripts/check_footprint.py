#!/usr/bin/env python3
# Footprint check

import argparse
import fnmatch
import hashlib
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

MACRO_MASTERS = ("fakeram*", "fakeregfile*")
RAILS = ("VDD_SW", "VDD_AO", "VSS")
LISTED_LAYERS = ("M9",)
# A top has placed the block by these, so no allowance can cover a change to them: the die, the pins and their order
# on each edge, the bumps, the rails on M8 and M9 with the vias between them, and every byte of the abstract
FROZEN = ("die", "pin *", "bump *", "rail * M8", "rail * M9", "rail * M9 *", "lef *")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
PIN_LAYER = re.compile(r"\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ (?:SPACING|DESIGNRULEWIDTH) \d+)?"
                       r" (\( [^)]*\) \( [^)]*\))")
NUMBER = re.compile(r"(-?\d+(?:\.\d+)?)")
TURN = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}


class FootprintError(Exception):
    pass


def say(text):
    print(f"check_footprint: {text}", flush=True)


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()[:16]


def um(value, dbu):
    return f"{int(value) / dbu:.3f}"


def point_text(match, dbu):
    return "(" + " ".join(value if value == "*" else um(value, dbu) for value in match.groups() if value) + ")"


def corners(text):
    return [int(value) for match in POINT.findall(text) for value in match[:2]]


def natural(line):
    return [(1, float(part)) if NUMBER.fullmatch(part) else (0, part) for part in NUMBER.split(line) if part]


def counted(lines):
    """Return the lines in natural order, a repeated one once with its count, so that every line stays a unique key."""
    tally = defaultdict(int)
    for line in lines:
        tally[line] += 1
    ordered = sorted(tally.items(), key=lambda item: natural(item[0]))
    return [line if count == 1 else f"{line} ({count} times)" for line, count in ordered]


def box_text(x0, y0, x1, y1, dbu):
    return " ".join(um(value, dbu) for value in (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def statements(handle, end):
    """Yield the statements of a DEF section, each joined from its lines, up to the section's END line."""
    parts = []
    for line in handle:
        if line.startswith(end):
            return
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    raise FootprintError(f"{handle.name}: no '{end}' line")


def read_components(handle, macros):
    """Keep the macro lines of the COMPONENTS section, skipping the rest cheaply."""
    skipping = False
    for line in handle:
        if line.startswith("END COMPONENTS"):
            return
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if not any(fnmatch.fnmatchcase(words[2], pattern) for pattern in MACRO_MASTERS):
            skipping = not line.rstrip().endswith(";")
            continue
        text = line.strip()
        while not text.endswith(";"):
            text += " " + next(handle).strip()
        macros.append(text)
    raise FootprintError(f"{handle.name}: no 'END COMPONENTS' line")


def pin_shapes(text, dbu):
    """Return (status, [(layer, box)]) of one DEF pin, each shape moved and turned to its port's place."""
    shapes = []
    status = None
    for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
        local = [(layer, corners(box)) for layer, box in PIN_LAYER.findall(port)]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            return None, []
        status, px, py, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        for layer, (x0, y0, x1, y1) in local:
            ax, ay = TURN[orient](x0, y0)
            bx, by = TURN[orient](x1, y1)
            shapes.append((layer, box_text(px + ax, py + ay, px + bx, py + by, dbu)))
    return status, shapes


def pin_edge(box, die, dbu):
    """Return the die edge nearest a pin shape, and the shape's centre along that edge."""
    x0, y0, x1, y1 = (float(value) for value in box.split())
    left, bottom, right, top = (value / dbu for value in die)
    gaps = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
    edge = min(gaps, key=gaps.get)
    return edge, (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def wire_elements(text, dbu):
    """Split special wiring into elements: (layer, kind, canonical text)."""
    elements = []
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text)[1:]:
        part = re.sub(r"\+ USE \S+|\+ (?:SOURCE|WEIGHT|ORIGINAL|PATTERN) \S+|;", "", part).strip()
        words = part.split()
        if len(words) < 2:
            continue
        layer = words[0]
        body = POINT.sub(lambda match: point_text(match, dbu), " ".join(words[2:]))
        body = body.replace("+ SHAPE ", "").replace("+ ", "")
        kind = "via" if not body.endswith(")") else "wire"
        elements.append((layer, kind, f"{layer} {um(words[1], dbu)} {body}"))
    return elements


def summarize_def(path, lines):
    """Add the DEF's footprint to the summary lines."""
    dbu = None
    die = None
    rows = []
    tracks = []
    regions = []
    macros = []
    pins = {}
    wiring = defaultdict(list)
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = corners(line)
            elif line.startswith("ROW "):
                rows.append(line.split()[1:-1])
            elif line.startswith("TRACKS "):
                tracks.append(line.split()[1:-1])
            elif line.startswith("REGIONS "):
                sections.add("REGIONS")
                regions = list(statements(handle, "END REGIONS"))
            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                read_components(handle, macros)
            elif line.startswith("PINS "):
                sections.add("PINS")
                for text in statements(handle, "END PINS"):
                    pins[text.split()[1]] = text
            elif line.startswith("SPECIALNETS "):
                sections.add("SPECIALNETS")
                for text in statements(handle, "END SPECIALNETS"):
                    net = text.split()[1]
                    if net in RAILS:
                        wiring[net].extend(wire_elements(text, dbu))
            elif line.startswith("NETS "):
                break
    missing = sorted({"COMPONENTS", "PINS", "SPECIALNETS"} - sections)
    missing += [name for name, value in (("UNITS", dbu), ("DIEAREA", die), ("ROW", rows)) if not value]
    if missing:
        raise FootprintError(f"{path}: no {', '.join(missing)}")

    # Write the die and rows
    lines.append(f"die = {box_text(*die, dbu)}")
    lines.append(f"rows count = {len(rows)}")
    lines.append(f"rows sites = {' '.join(sorted({row[1] for row in rows}))}")
    for label, row in (("first", rows[0]), ("last", rows[-1])):
        name, site, x, y, orient, _, across, _, up, _, step, _ = row[:12]
        lines.append(f"rows {label} = {name} {site} {um(x, dbu)} {um(y, dbu)} {orient} {across} x {up} "
                     f"step {um(step, dbu)}")
    left = min(int(row[2]) for row in rows)
    right = max(int(row[2]) + int(row[6]) * int(row[10]) for row in rows)
    lines.append(f"rows span = x {um(left, dbu)} to {um(right, dbu)}, "
                 f"y {um(min(int(row[3]) for row in rows), dbu)} to {um(max(int(row[3]) for row in rows), dbu)}")
    lines.append(f"rows hash = {digest(' '.join(row) for row in rows)}")

    # Join the track patterns of each start
    # The kit repeats one M2 pattern seven times, so a repeated pattern is written once with its count.
    patterns = defaultdict(list)
    for track in tracks:
        axis, start, _, count, _, step, _, *layers = track
        patterns[f"track {' '.join(layers)} {axis} {um(start, dbu)}"].append(f"{count} x {um(step, dbu)}")
    lines.extend(f"{key} = {' ; '.join(counted(values))}" for key, values in patterns.items())

    # Write the regions and macros
    for text in regions:
        words = text.split()
        boxes = corners(text)
        boxes = [box_text(*boxes[index:index + 4], dbu) for index in range(0, len(boxes), 4)]
        kind = re.search(r"\+ TYPE (\S+)", text)
        lines.append(f"region {words[1]} = {' ; '.join(boxes)} {kind.group(1) if kind else ''}".rstrip())
    if not macros:
        raise FootprintError(f"{path}: no macro of {', '.join(MACRO_MASTERS)} in COMPONENTS")
    for text in sorted(macros):
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not place:
            raise FootprintError(f"{path}: macro {words[1]} is not placed")
        lines.append(f"macro {words[1]} = {words[2]} {place.group(1)} {um(place.group(2), dbu)} "
                     f"{um(place.group(3), dbu)} {place.group(4)}")

    # Write each pin in place, and the order of the pins along each edge
    if not pins:
        raise FootprintError(f"{path}: no pins")
    edges = defaultdict(list)
    for name in sorted(pins):
        text = pins[name]
        status, shapes = pin_shapes(text, dbu)
        if not shapes:
            raise FootprintError(f"{path}: pin {name} has no placed shape")
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        kind = f"{direction.group(1) if direction else '-'} {use.group(1) if use else 'SIGNAL'}"
        if len(shapes) == 1:
            layer, box = shapes[0]
            lines.append(f"pin {name} = {layer} {box} {status} {kind}")
        else:
            lines.append(f"pin {name} = {status} {kind}, {len(shapes)} shapes")
            lines.extend(counted(f"pin {name} shape {layer} {box}" for layer, box in shapes))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        edge, place = pin_edge(shapes[0][1], die, dbu)
        edges[edge].append((place, name))
    for edge in ("north", "south", "west", "east"):
        if edges[edge]:
            lines.append(f"pin order {edge} = {' '.join(name for _, name in sorted(edges[edge]))}")

    # Hash the rail wiring of each layer, and list the top layer's straps
    for net in RAILS:
        if not wiring[net]:
            raise FootprintError(f"{path}: special net {net} has no wiring")
        by_layer = defaultdict(list)
        for layer, kind, text in wiring[net]:
            by_layer[layer].append((kind, text))
        for layer in sorted(by_layer, key=lambda name: (len(name), name)):
            elements = by_layer[layer]
            wires = sum(kind == "wire" for kind, _ in elements)
            lines.append(f"rail {net} {layer} = {wires} wires, {len(elements) - wires} vias, "
                         f"{digest(text for _, text in elements)}")
            if layer in LISTED_LAYERS:
                lines.extend(counted(f"rail {net} {text}" for kind, text in elements if kind == "wire"))
    return len(macros), len(pins)


def summarize_bumps(path, lines):
    count = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise FootprintError(f"{path}: bump line '{line}' is not net, x, y and size")
        net, x, y, size = words
        lines.append(f"bump {float(x):.3f} {float(y):.3f} = {net} {float(size):.3f}")
        count += 1
    if not count:
        raise FootprintError(f"{path}: no bumps")
    return count


def summarize_lef(path, lines):
    """Add the abstract's SIZE, pins and obstructions to the summary lines."""
    macro = None
    size = None
    header = []
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    port = 0
    layer = None
    in_obs = False
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro:
                raise FootprintError(f"{path}: more than one MACRO")
            macro = words[1]
        elif macro is None:
            continue
        elif key == "END" and len(words) == 2 and words[1] == macro:
            break
        elif key == "SIZE" and pin is None and not in_obs:
            size = f"{float(words[1]):.3f} {float(words[3]):.3f}"
        elif key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and pin is None and not in_obs:
            header.append(f"lef {key.lower()} = {' '.join(words[1:])}")
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"kind": [], "shapes": []}
            port = 0
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1:
            in_obs = False
            layer = None
        elif key == "PORT":
            port += 1
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            values = [float(value) for value in (words[3:] if words[1] == "MASK" else words[1:])]
            shape = " ".join(f"{value:.3f}" for value in values)
            if key == "RECT":
                shape = " ".join(f"{value:.3f}" for value in (min(values[0], values[2]), min(values[1], values[3]),
                                                              max(values[0], values[2]), max(values[1], values[3])))
            if in_obs:
                obstructions[layer].append((key, values, shape))
            elif pin:
                pins[pin]["shapes"].append((port, layer, f"{key.lower()} {shape}" if key != "RECT" else shape))
        elif pin:
            pins[pin]["kind"].append(" ".join(words[1:] if key in ("DIRECTION", "USE") else words))
    if macro is None or size is None:
        raise FootprintError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise FootprintError(f"{path}: no PIN")

    lines.append(f"lef sha256 = {hashlib.sha256(Path(path).read_bytes()).hexdigest()}")
    lines.append(f"lef macro = {macro}")
    lines.append(f"lef size = {size}")
    lines.extend(header)
    for name in sorted(pins):
        kind = " ".join(pins[name]["kind"])
        shapes = pins[name]["shapes"]
        if len(shapes) == 1 and shapes[0][0] == 1:
            _, layer, shape = shapes[0]
            lines.append(f"lef pin {name} = {layer} {shape} {kind}")
        else:
            ports = len({port for port, _, _ in shapes})
            lines.append(f"lef pin {name} = {kind}, {len(shapes)} shapes in {ports} ports")
            lines.extend(counted(f"lef pin {name} port {port} {layer} {shape}" for port, layer, shape in shapes))
    for layer in sorted(obstructions, key=lambda name: (not name.startswith("M"), len(name), name)):
        shapes = obstructions[layer]
        area = sum(abs((values[2] - values[0]) * (values[3] - values[1])) for key, values, _ in shapes if key == "RECT")
        polygons = sum(key == "POLYGON" for key, _, _ in shapes)
        extra = f", {polygons} polygons" if polygons else ""
        lines.append(f"lef obs {layer} = {len(shapes) - polygons} rects{extra}, {area:.3f} um2, "
                     f"{digest(shape for _, _, shape in shapes)}")
    return len(pins), sum(len(shapes) for shapes in obstructions.values())


def summary(arguments):
    start = time.time()
    lines = [
        "# Footprint of match_engine",
        f"# Written by scripts/check_footprint.py summary from {arguments.origin}.",
        "# Die, rows, tracks, regions, macros, pins, pin order and rail wiring from the final DEF, bumps from the power",
        "# grid, and the abstract's sha256, size, pins and obstructions, in um. A hash stands for a sorted list of shapes.",
    ]
    say(f"reading {arguments.def_file}")
    macros, pins = summarize_def(arguments.def_file, lines)
    say(f"{macros} macros, {pins} pins")
    bumps = summarize_bumps(arguments.bumps, lines)
    say(f"{bumps} bumps from {arguments.bumps}")
    lef_pins, obstructions = summarize_lef(arguments.lef, lines)
    say(f"{lef_pins} abstract pins, {obstructions} obstruction shapes from {arguments.lef}")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    say(f"{len(lines)} lines written to {out} in {time.time() - start:.0f} s")
    return 0


def read_summary(path):
    """Return {key: value} of a summary; a line without ' = ' is its own key with an empty value."""
    entries = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" = ")
        if key in entries:
            raise FootprintError(f"{path}:{number}: '{key}' appears twice")
        entries[key] = value
    if not any(key.startswith("pin ") for key in entries) or not any(key.startswith("lef ") for key in entries):
        raise FootprintError(f"{path}: not a footprint summary")
    return entries


def read_allowances(path):
    if not path:
        return []
    allowances = tomllib.loads(Path(path).read_text()).get("allow", [])
    for entry in allowances:
        if not entry.get("key") or not str(entry.get("reason", "")).strip():
            raise FootprintError(f"{path}: every allowance needs a key and a reason: {entry}")
    return allowances


def compare(arguments):
    reference = read_summary(arguments.reference)
    new = read_summary(arguments.summary)
    allowances = read_allowances(arguments.allow)
    say(f"{len(new)} entries of {arguments.summary} against {len(reference)} of {arguments.reference}")

    # List the differences
    differences = []
    for key in sorted(reference.keys() | new.keys()):
        if key not in new:
            differences.append((key, f"missing: {key}" + (f" = {reference[key]}" if reference[key] else "")))
        elif key not in reference:
            differences.append((key, f"new: {key}" + (f" = {new[key]}" if new[key] else "")))
        elif reference[key] != new[key]:
            differences.append((key, f"changed: {key} = {reference[key]} -> {new[key]}"))

    # Sort them by the allowances
    used = set()
    failures = 0
    report = []
    for key, text in differences:
        match = None
        if not any(fnmatch.fnmatchcase(key, pattern) for pattern in FROZEN):
            match = next((index for index, entry in enumerate(allowances) if fnmatch.fnmatchcase(key, entry["key"])),
                         None)
        if match is None:
            failures += 1
            report.append(f"DIFF {text}")
        else:
            used.add(match)
            report.append(f"allowed {text} ({allowances[match]['reason'].strip()})")
    for line in report:
        say(line)
    for index, entry in enumerate(allowances):
        if index not in used:
            say(f"note: allowance '{entry['key']}' matched no difference")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("".join(line + "\n" for line in report))
    say(f"{len(differences)} differences, {len(differences) - failures} allowed, {failures} not allowed")
    print(f"FOOTPRINT {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("summary")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--bumps", required=True)
    write.add_argument("--lef", required=True)
    write.add_argument("--origin", default=None)
    write.add_argument("--out", required=True)
    check = modes.add_parser("compare")
    check.add_argument("summary")
    check.add_argument("reference")
    check.add_argument("--allow")
    check.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.mode == "summary" and not arguments.origin:
        arguments.origin = arguments.def_file
    try:
        return summary(arguments) if arguments.mode == "summary" else compare(arguments)
    except (FootprintError, OSError, tomllib.TOMLDecodeError, StopIteration) as error:
        say(f"FAIL: {error}")
        print("FOOTPRINT FAIL", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
