#!/usr/bin/env python3
# Hand-off view finishing

import argparse
import re
import sys
from pathlib import Path

from signoff_netlist import NetlistError, read_netlist

TOP = "match_engine"
POWER = ("VDD_AO", "VDD_SW")
GROUND = "VSS"
RAILS = POWER + (GROUND,)
SUPPLY_LAYER = "M9"


class ViewError(Exception):
    pass


def say(text):
    print(f"finish_views: {text}", flush=True)


def rail_members(def_path):
    """Return {instance: rail} for every cell whose VDD pin the DEF joins to VDD_AO or VDD_SW."""
    members = {}
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                net = line.split()[1]
            if net not in POWER:
                continue
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if pin == "VDD" and instance != "PIN":
                    members[instance.replace("\\", "")] = net
    for rail in POWER:
        if rail not in members.values():
            raise ViewError(f"{def_path}: no cell is joined to {rail}")
    return members


def port_supplies(netlist_path, def_path):
    """Return {port: (direction, supply, reason)} from the cells that drive or receive each port.

    An output takes the supply of its driver. An input takes VDD_AO if any cell on VDD_AO reads it, and VDD_SW if
    only engine cells do. An input that no cell reads takes VDD_AO, the supply of the block's top scope.
    """
    netlist = read_netlist(netlist_path, TOP)
    members = rail_members(def_path)
    supplies = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            if port not in netlist.drivers:
                raise ViewError(f"{netlist_path}: output {port} has no driver")
            instance = netlist.drivers[port][0].name
            if instance not in members:
                raise ViewError(f"{def_path}: {instance}, which drives {port}, is on neither supply")
            supplies[port] = (direction, members[instance], "driver")
            continue
        loads = [instance.name for instance, _ in netlist.loads.get(port, [])]
        missing = [name for name in loads if name not in members]
        if missing:
            raise ViewError(f"{def_path}: {missing[0]}, which reads {port}, is on neither supply")
        if not loads:
            supplies[port] = (direction, "VDD_AO", "unread")
        elif any(members[name] == "VDD_AO" for name in loads):
            supplies[port] = (direction, "VDD_AO", "always-on receiver")
        else:
            supplies[port] = (direction, "VDD_SW", "engine receivers")
    return supplies


def bus_ranges(names):
    """Return bus bits written as ranges, such as pix_tdata[127:0]."""
    bits = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    ranges = []
    for base, numbers in bits.items():
        numbers.sort(reverse=True)
        start = previous = numbers[0]
        for number in numbers[1:] + [None]:
            if number is not None and number == previous - 1:
                previous = number
                continue
            ranges.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if number is not None:
                start = previous = number
    return sorted(singles + ranges)


def count_supplies(supplies):
    counts = {}
    for direction, supply, reason in supplies.values():
        counts.setdefault(supply, {}).setdefault(direction, 0)
        counts[supply][direction] += 1
    unread = sum(1 for _, _, reason in supplies.values() if reason == "unread")
    parts = [f"{supply} {sum(ways.values())} ({', '.join(f'{count} {way}s' for way, count in sorted(ways.items()))})"
             for supply, ways in sorted(counts.items())]
    return f"{'; '.join(parts)}; {unread} of the inputs unread"


# Abstract

def spacing_rule(tech_lef, layer):
    """Return the layer's spacing table as (run lengths, [(width, spacings)]) in um."""
    text = Path(tech_lef).read_text()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not block:
        raise ViewError(f"{tech_lef}: no layer {layer}")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([\d.\s]+)((?:WIDTH[\d.\s]+)+);", block.group(1))
    if not table:
        raise ViewError(f"{tech_lef}: layer {layer} has no spacing table")
    lengths = [float(value) for value in table.group(1).split()]
    rows = []
    for row in re.findall(r"WIDTH([\d.\s]+)", table.group(2)):
        values = [float(value) for value in row.split()]
        if len(values) != len(lengths) + 1:
            raise ViewError(f"{tech_lef}: layer {layer} has a spacing row of {len(values) - 1} for {len(lengths)} lengths")
        rows.append((values[0], values[1:]))
    return lengths, rows


def keep_clear(rule, length):
    """Return the spacing that the widest shapes need over a run of this length."""
    lengths, rows = rule
    column = max(index for index, value in enumerate(lengths) if value < length or index == 0)
    return rows[-1][1][column]


def lef_rect(line):
    values = [float(value) for value in line.replace(";", " ").split()[1:]]
    if len(values) != 4:
        raise ViewError(f"unread shape: {line.strip()}")
    return values


def uncovered(die, holes):
    """Return rectangles that cover the die outside the holes, in integer units, merged along x."""
    width, height = die
    xs = sorted({0, width} | {min(max(x, 0), width) for hole in holes for x in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(hole[1], 0), min(hole[3], height)) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        bottom = 0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        slabs.append((left, right, free))
    rects = []
    growing = {}
    for left, right, free in slabs:
        current = {}
        for span in free:
            rect = growing.pop(span, None)
            if rect is None:
                rect = [left, span[0], right, span[1]]
            rect[2] = right
            current[span] = rect
        rects.extend(growing.values())
        growing = current
    rects.extend(growing.values())
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def finish_lef(raw, tech_lef, out, edges=()):
    lines = Path(raw).read_text().splitlines()
    rule = spacing_rule(tech_lef, SUPPLY_LAYER)
    units = None
    die = None
    pin = None
    layer = None
    rails = {rail: [] for rail in RAILS}
    obstruction = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        elif words[:1] == ["SIZE"]:
            die = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            obstruction = number
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin in rails and layer == SUPPLY_LAYER:
            rails[pin].append(lef_rect(line))
    if units is None or die is None or obstruction is None:
        raise ViewError(f"{raw}: no units, size or obstruction")
    for rail, shapes in rails.items():
        if not shapes:
            raise ViewError(f"{raw}: rail {rail} has no shape on {SUPPLY_LAYER}")

    # Cut the supply layer's obstruction around the rail shapes and their spacing
    scale = lambda value: round(value * units)
    holes = []
    for shapes in rails.values():
        for x0, y0, x1, y1 in shapes:
            gap = keep_clear(rule, max(x1 - x0, y1 - y0))
            holes.append([scale(x0 - gap), scale(y0 - gap), scale(x1 + gap), scale(y1 + gap)])
    rects = uncovered((scale(die[0]), scale(die[1])), holes)

    # Replace the supply layer's rectangles in the obstruction
    start = next(index for index in range(obstruction, len(lines))
                 if lines[index].split()[:2] == ["LAYER", SUPPLY_LAYER])
    end = start + 1
    while end < len(lines) and lines[end].split()[:1] == ["RECT"]:
        end += 1
    if end == start + 1:
        raise ViewError(f"{raw}: the obstruction on {SUPPLY_LAYER} has no shape")
    indent = re.match(r"\s*", lines[start + 1]).group(0)
    shapes = [f"{indent}RECT  {' '.join(f'{value / units:g}' for value in rect)} ;" for rect in rects]
    lines[start + 1:end] = shapes
    lines.insert(1, f"# {SUPPLY_LAYER} obstruction cut around the rail pins by scripts/finish_views.py")
    say(f"{out}: {sum(len(shapes) for shapes in rails.values())} rail shapes on {SUPPLY_LAYER} kept clear by "
        f"{keep_clear(rule, 1e9)} um, {len(rects)} obstruction rectangles there")
    if edges:
        lines = clear_edges(lines, tech_lef, edges, units, die)
    Path(out).write_text("\n".join(lines) + "\n")


def least_spacing(tech_lef):
    """Return {layer: the least spacing that the layer's own SPACING and SPACINGTABLE give, or None} in um."""
    text = Path(tech_lef).read_text()
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = re.sub(r'"[^"]*"', "", re.sub(r"#[^\n]*", "", body))
        values = [float(value) for value in re.findall(r"(?:^|;)\s*SPACING\s+([\d.]+)", body)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+WIDTH\s+[\d.]+\s+([\d.]+)", body)
        if table:
            values.append(float(table.group(1)))
        found[name] = min(values) if values else None
    if not found:
        raise ViewError(f"{tech_lef}: no layers")
    return found


def clear_edges(lines, tech_lef, edges, units, die):
    """Trim the obstruction back from the given die edges by half of each layer's least spacing.

    The Vt implant layers have no spacing in the technology LEF, and the kit's deck only forbids two Vt layers to
    overlap. They take the largest clearance of the obstruction's other layers, so that nothing of the obstruction
    touches an abutted neighbour's. Every cell, and so every implant, lies in the core, well inside that margin.
    """
    unknown = sorted(set(edges) - {"west", "east", "south", "north"})
    if unknown:
        raise ViewError(f"unknown edge {unknown[0]}")
    spacing = least_spacing(tech_lef)
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["OBS"])
    layers = {line.split()[1] for line in lines[start:] if line.split()[:1] == ["LAYER"]}
    unknown = sorted(layers - set(spacing))
    if unknown:
        raise ViewError(f"obstruction layer {unknown[0]} is not in {tech_lef}")
    halves = {layer: -(-round(spacing[layer] * units) // 2) for layer in layers if spacing[layer] is not None}
    if not halves:
        raise ViewError(f"no obstruction layer has a spacing in {tech_lef}")
    widest = max(halves.values())
    width, height = round(die[0] * units), round(die[1] * units)
    layer = None
    kept = []
    clearances = {}
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if index <= start or words[:1] != ["RECT"]:
            if index > start and words[:1] == ["LAYER"]:
                layer = words[1]
            kept.append(line)
            continue
        x0, y0, x1, y1 = (round(value * units) for value in lef_rect(line))
        clear = halves.get(layer, widest)
        if "west" in edges:
            x0 = max(x0, clear)
        if "east" in edges:
            x1 = min(x1, width - clear)
        if "south" in edges:
            y0 = max(y0, clear)
        if "north" in edges:
            y1 = min(y1, height - clear)
        clearances[layer] = clear
        if x0 >= x1 or y0 >= y1:
            continue
        indent = re.match(r"\s*", line).group(0)
        kept.append(f"{indent}RECT  {' '.join(f'{value / units:g}' for value in (x0, y0, x1, y1))} ;")
    kept.insert(2, f"# obstruction kept half of each layer's least spacing from the {' and '.join(edges)} edges "
                   f"by scripts/finish_views.py")
    say(f"obstruction cleared from the {' and '.join(edges)} edges: "
        + ", ".join(f"{layer} {clear / units:g}" for layer, clear in clearances.items()) + " um")
    return kept


# Timing models

def liberty_pin_name(line):
    match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
    return match.group(1) if match else None


def finish_liberty(raw, supplies, sources, out):
    lines = Path(raw).read_text().splitlines()
    tally = lambda way, supply, reasons: sum(1 for direction, rail, reason in supplies.values()
                                             if direction == way and rail == supply and reason in reasons)
    switched = bus_ranges([port for port, (way, supply, _) in supplies.items() if way == "input" and supply == "VDD_SW"])
    unread = bus_ranges([port for port, (way, _, reason) in supplies.items() if reason == "unread"])
    header = [
        "/* Supplies added by scripts/finish_views.py from the cells that drive or receive each port in",
        f"   {sources[0]} and {sources[1]}.",
        f"   Each output is related to the supply of its driving cell: {tally('output', 'VDD_AO', ('driver',))} to "
        f"VDD_AO, {tally('output', 'VDD_SW', ('driver',))} to VDD_SW.",
        f"   Each input is related to VDD_AO where a cell on VDD_AO reads it "
        f"({tally('input', 'VDD_AO', ('always-on receiver',))}), to VDD_SW where only cells on VDD_SW read it "
        f"({tally('input', 'VDD_SW', ('engine receivers',))}),",
        f"   and to VDD_AO where no cell reads it ({len([1 for _, _, reason in supplies.values() if reason == 'unread'])}).",
        "   Inputs that may float while VDD_SW is off, because only cells on VDD_SW read them:",
    ] + [f"     {name}" for name in switched] + [
        "   Inputs that no cell reads, which may float at any time:",
    ] + [f"     {name}" for name in unread] + ["*/"]
    text = "\n".join(lines)

    # Add the rails to the library and the cell where the model lacks them
    if not re.search(r"^\s*voltage_map\s*\(", text, re.M):
        raise ViewError(f"{raw}: no voltage_map to take the rails' voltage from")
    voltage = re.search(r'voltage_map\s*\(\s*"?VDD\w*"?\s*,\s*([\d.]+)\s*\)', text)
    for rail in RAILS:
        if not re.search(rf'voltage_map\s*\(\s*"?{rail}"?\s*,', text):
            at = next(index for index, line in enumerate(lines) if re.match(r"\s*voltage_map\s*\(", line))
            value = "0.00" if rail == GROUND else voltage.group(1)
            lines.insert(at, f'  voltage_map("{rail}", {value});')
            text = "\n".join(lines)
    cell = next((index for index, line in enumerate(lines) if re.match(rf'\s*cell\s*\(\s*"?{TOP}"?\s*\)', line)), None)
    if cell is None:
        raise ViewError(f"{raw}: no cell {TOP}")
    for rail in reversed(RAILS):
        if not re.search(rf'pg_pin\s*\(\s*"?{rail}"?\s*\)', text):
            kind = "primary_ground" if rail == GROUND else "primary_power"
            lines[cell + 1:cell + 1] = [f'    pg_pin("{rail}") {{', f"      pg_type : {kind};",
                                        f'      voltage_name : "{rail}";', "    }"]
    text = "\n".join(lines)

    # Relate every signal pin to its supply, in place of any relation that the model gives
    written = []
    done = set()
    pending = None
    for line in lines:
        if re.match(r"\s*(related_power_pin|related_ground_pin|power_down_function)\s*:", line):
            continue
        name = liberty_pin_name(line)
        if name is not None:
            if name not in supplies:
                raise ViewError(f"{raw}: pin {name} is not a port of the netlist")
            pending = name
        written.append(line)
        if pending is not None and re.match(r"\s*direction\s*:", line):
            direction, supply, _ = supplies[pending]
            indent = re.match(r"\s*", line).group(0)
            written.append(f'{indent}related_power_pin : "{supply}";')
            written.append(f'{indent}related_ground_pin : "{GROUND}";')
            if direction == "output":
                written.append(f'{indent}power_down_function : "!{supply} + {GROUND}";')
            done.add(pending)
            pending = None
    missing = sorted(set(supplies) - done)
    if missing:
        raise ViewError(f"{raw}: {len(missing)} ports have no pin with a direction, such as {missing[0]}")
    written[1:1] = header
    Path(out).write_text("\n".join(written) + "\n")
    say(f"{out}: {len(done)} pins related, {count_supplies(supplies)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--raw", required=True)
    lef.add_argument("--tech", required=True)
    lef.add_argument("--out", required=True)
    lef.add_argument("--edge-clearance", default="", help="die edges to clear, such as west,east")
    lib = commands.add_parser("lib")
    lib.add_argument("--raw", required=True)
    lib.add_argument("--netlist", required=True)
    lib.add_argument("--def", dest="def_file", required=True)
    lib.add_argument("--out", required=True)
    supplies = commands.add_parser("supplies")
    supplies.add_argument("--netlist", required=True)
    supplies.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "lef":
            edges = [edge for edge in arguments.edge_clearance.split(",") if edge]
            finish_lef(arguments.raw, arguments.tech, arguments.out, edges)
        else:
            found = port_supplies(arguments.netlist, arguments.def_file)
            if arguments.command == "lib":
                finish_liberty(arguments.raw, found, (arguments.netlist, arguments.def_file), arguments.out)
            else:
                say(count_supplies(found))
                for port, (direction, supply, reason) in sorted(found.items()):
                    print(f"{port} {direction} {supply} {reason}")
    except (ViewError, NetlistError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
