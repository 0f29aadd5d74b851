#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import json
import re
import sys
import time
import tomllib
from pathlib import Path

TARGET_UTILIZATION = 52.0
# The placed cells must reach the band's 51% once the clock trees, repair and hold buffers are in: they added 0.7
# points from placement to the ECO in run eco-4. The final layout, without its fillers, is held to the band itself.
PLACEMENT_GROWTH = 0.7
UTILIZATION_RANGE = {"placed": (51.0 - PLACEMENT_GROWTH, 53.0), "final": (51.0, 53.0)}
ASPECT_TOLERANCE = 0.005
MACRO_ORIENTATIONS = ("N", "FN")
LOWEST_SIGNAL_LAYER = "M2"
PIN_SIDES = {
    "north": ["pix_*", "eng_clk", "eng_rst_n"],
    "south": ["tok_*", "ahb_*", "pm_*", "scan_*", "test_mode", "fab_clk", "fab_rst_n"],
    "west": ["ring_in_*"],
    "east": ["ring_out_*"],
}
CHAINS = {index: ("eng_clk", "switched") for index in range(14)}
CHAINS.update({14: ("fab_clk", "always-on"), 15: ("fab_clk", "always-on")})
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage1($|\$|\\?\[)")
CLAMP_NAME = "scan_out_clamp"
CLAMP_GATE = re.compile(r"_clamp\.g_bit\\?\[\d+\\?\]\.u_and$")
ALWAYS_ON_INPUTS = ["eng_rst_n", "fab_rst_n", "test_mode"]
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]


def say(text):
    print(f"check_floorplan: {text}", flush=True)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    layers = []
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif key == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif key == "END" and len(words) == 2:
                if master and words[1] == master.name:
                    master = None
                elif pin and words[1] == pin:
                    pin = None
                elif words[1] == layer:
                    layer = None
                elif words[1] == site:
                    site = None
            elif master is None and site and key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif key == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = ["", "SIGNAL"]
            elif key == "DIRECTION" and pin:
                master.pins[pin][0] = words[1]
            elif key == "USE" and pin:
                master.pins[pin][1] = words[1]
    return layers, masters, sites


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.net_of = {}
        self.special_nets = {}
        self.wire_layers = {}


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end].split(";")


def points(words, units):
    values = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            try:
                values.append((float(words[index + 1]) / units, float(words[index + 2]) / units))
            except ValueError:
                pass
    return values


def read_def(path):
    design = Design()
    text = Path(path).read_text()
    design.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = points(re.search(r"DIEAREA(.*?);", text).group(1).split(), design.units)
    design.die = (die[0][0], die[0][1], die[1][0], die[1][1])

    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, columns, rows, step_x, step_y = match.groups()
        design.rows.append((site, float(x) / design.units, float(y) / design.units, int(columns), int(rows),
                            float(step_x) / design.units, float(step_y) / design.units))

    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                x, y = float(words[index + 2]) / design.units, float(words[index + 3]) / design.units
                place = (word, x, y, words[index + 5])
        design.components[words[1]] = (words[2], place)

    for statement in section(text, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": words[1], "use": "SIGNAL", "direction": "", "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word in ("USE", "DIRECTION"):
                pin[word.lower()] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["place"] = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units)
        design.pins[words[1]] = pin

    for statement in section(text, "REGIONS"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            corners = points(words, design.units)
            design.regions[words[1]] = [(a[0], a[1], b[0], b[1]) for a, b in zip(corners[0::2], corners[1::2])]

    for statement in section(text, "GROUPS"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            members = []
            region = None
            for index, word in enumerate(words[2:], 2):
                if word == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                members.append(word)
            design.groups[words[1]] = (members, region)

    for statement in section(text, "SPECIALNETS"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            use = words[words.index("USE") + 1] if "USE" in words else ""
            design.special_nets[words[1]] = use
            layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")}
            design.wire_layers.setdefault(words[1], set()).update(layers)

    for statement in section(text, "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = connections
        for connection in connections:
            design.net_of[connection] = name
        layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")}
        if layers:
            design.wire_layers.setdefault(name, set()).update(layers)
    return design


def read_flow_commands(folders):
    commands = []
    for folder in folders:
        for path in sorted(Path(folder).glob("*.tcl")):
            text = re.sub(r"\\\n\s*", " ", path.read_text())
            for line in text.splitlines():
                line = line.strip()
                if line and not line.startswith("#"):
                    commands.append((str(path), line))
    return commands


def flow_setting(commands, file_name, variable):
    for name, line in commands:
        match = re.match(rf"set {variable} (\S+)$", line)
        if name == file_name and match:
            return float(match.group(1))
    return None


def aspect_band(limits, aspect):
    """Return the least and greatest die width over height, from the limits' goal or else the given ratio."""
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_aspect"]
    if goals and aspect is not None:
        raise ValueError("the limits set a die_aspect goal, so no --aspect may be given")
    if goals:
        return goals[0]["min"], goals[0]["max"], "the die_aspect goal"
    if aspect is None:
        raise ValueError("no aspect ratio: the limits set no die_aspect goal and no --aspect was given")
    return aspect * (1 - ASPECT_TOLERANCE), aspect * (1 + ASPECT_TOLERANCE), None


class Report:
    def __init__(self):
        self.rules = []

    def add(self, rule, problems, summary):
        self.rules.append({"rule": rule, "passed": not problems, "summary": summary, "problems": problems})
        state = "PASS" if not problems else "FAIL"
        print(f"{state}  {rule}: {summary}", flush=True)
        for problem in problems[:12]:
            print(f"        {problem}", flush=True)
        if len(problems) > 12:
            print(f"        ... and {len(problems) - 12} more", flush=True)


def box_of(design, masters, name):
    master_name, place = design.components[name]
    master = masters[master_name]
    if place is None:
        return None
    _, x, y, orient = place
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def inside(box, area, margin=1e-4):
    return box[0] >= area[0] - margin and box[1] >= area[1] - margin and box[2] <= area[2] + margin and box[3] <= area[3] + margin


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_of(design, sites):
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * sites[row[0]][0] for row in design.rows)
    y1 = max(row[2] + row[4] * sites[row[0]][1] for row in design.rows)
    return (x0, y0, x1, y1)


def check_utilization(report, design, masters, core, stage):
    cells = taps = blocks = 0.0
    fillers = 0
    for name, (master_name, _) in design.components.items():
        if master_name.startswith("FILLER"):
            fillers += 1
            continue
        master = masters[master_name]
        area = master.width * master.height
        if master.is_block:
            blocks += area
        elif "WELLTAP" in master.kind or master_name.startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + taps + blocks) / core_area
    problems = []
    low, high = UTILIZATION_RANGE[stage]
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1f}% is outside {low:.1f} to {high:.1f}%")
    report.add("utilization", problems,
               f"{utilization:.1f}% {stage} (target {TARGET_UTILIZATION:.0f}% at the end, {low:.1f}% to {high:.1f}% "
               f"{stage}): cells {cells:.0f}, taps {taps:.0f}, macros {blocks:.0f} over a core of {core_area:.0f} um2, "
               f"{fillers} fillers left out")


def check_outline(report, design, core, limits, aspect):
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    ratio = die_width / die_height
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    problems = []
    try:
        low, high, goal = aspect_band(limits, aspect)
    except (ValueError, KeyError, TypeError) as error:
        problems.append(f"outline can't be judged: {error}")
    else:
        if goal and not low <= ratio <= high:
            problems.append(f"outline {die_width:.2f} x {die_height:.2f} um has a ratio of {ratio:.4f}, "
                            f"outside {goal} of {low} to {high}")
        elif not goal and abs(ratio / aspect - 1) > ASPECT_TOLERANCE:
            problems.append(f"outline {die_width:.2f} x {die_height:.2f} um has a ratio of {ratio:.3f}, "
                            f"not {aspect:.3f} within {100 * ASPECT_TOLERANCE:.1f}%")
    report.add("outline", problems,
               f"die {die_width:.2f} x {die_height:.2f} um, ratio {ratio:.3f}; core {core[2] - core[0]:.2f} x "
               f"{core[3] - core[1]:.2f} um, ratio {core_ratio:.3f}")


def check_keepouts(report, design, masters, halo):
    problems = []
    macros = []
    cells = []
    for name, (master_name, place) in design.components.items():
        box = box_of(design, masters, name)
        if box is None:
            continue
        (macros if masters[master_name].is_block else cells).append((name, box))
    for macro, box in macros:
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for name, cell in cells:
            if overlap(cell, keepout):
                problems.append(f"{name} at ({cell[0]:.3f}, {cell[1]:.3f}) lies within {halo} um of {macro}")
    report.add("keep-outs", problems, f"{len(macros)} macros with a halo of {halo} um, {len(cells)} cells checked")


def side_of(design, point, tolerance=1.0):
    x0, y0, x1, y1 = design.die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def check_pin_sides(report, design):
    problems = []
    counts = {side: 0 for side in PIN_SIDES}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in PIN_SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not expected:
            problems.append(f"{name} has no side in the floorplan")
            continue
        if pin["place"] is None:
            problems.append(f"{name} is not placed")
            continue
        side = side_of(design, pin["place"])
        if side != expected[0]:
            problems.append(f"{name} is on the {side} side at ({pin['place'][0]:.3f}, {pin['place'][1]:.3f}), "
                            f"expected {expected[0]}")
        else:
            counts[side] += 1
    summary = ", ".join(f"{count} {side}" for side, count in counts.items())
    report.add("pin sides", problems, summary)


def check_macro_orientation(report, design, masters):
    problems = []
    counts = {}
    for name, (master_name, place) in sorted(design.components.items()):
        if not masters[master_name].is_block:
            continue
        orient = place[3] if place else "unplaced"
        counts[orient] = counts.get(orient, 0) + 1
        if orient not in MACRO_ORIENTATIONS:
            problems.append(f"{name} ({master_name}) is {orient}, allowed {' or '.join(MACRO_ORIENTATIONS)}")
    summary = ", ".join(f"{count} {orient}" for orient, count in sorted(counts.items()))
    report.add("macro orientation", problems, summary or "no macros")


def layer_range(layers, text):
    first, _, last = text.partition("-")
    last = last or first
    return layers[layers.index(first):layers.index(last) + 1]


def check_routing_layers(report, design, layers, commands, limits, stage):
    top = limits.get("routing", {}).get("top_layer", "M7")
    top_supply = limits.get("routing", {}).get("top_supply_layer", "M9")
    allowed = layer_range(layers, f"{LOWEST_SIGNAL_LAYER}-{top}")

    # Let routed signals reach the cells' pins on the lowest layer
    wired = layer_range(layers, f"{layers[0]}-{top}") if stage == "final" else allowed
    problems = []
    found = 0

    # Signal layers in the flow settings
    for file_name, line in commands:
        used = []
        if line.startswith("set_routing_layers"):
            for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line):
                used += layer_range(layers, value)
            found += 1
        elif line.startswith("place_pins") or line.startswith("place_pin "):
            for value in re.findall(r"-(?:hor_layers|ver_layers|layer)\s+(\{[^}]*\}|\S+)", line):
                used += value.strip("{}").split()
        else:
            for value in re.findall(r"-(?:bottom|top)_routing_layer\s+(\S+)", line):
                used.append(value)
        for layer in used:
            if layer not in allowed:
                problems.append(f"{file_name} puts signals on {layer}: {line[:90]}")
    if found == 0:
        problems.append("no flow script sets the signal layers (set_routing_layers)")

    # Layers in the database
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            problems += [f"pin {name} is on {layer}" for layer in pin["layers"] if layer not in allowed]
    for name, wires in design.wire_layers.items():
        if name in design.special_nets and design.special_nets[name] in ("POWER", "GROUND"):
            problems += [f"supply net {name} has wires on {layer}" for layer in wires
                         if layers.index(layer) > layers.index(top_supply)]
        else:
            problems += [f"signal net {name} has wires on {layer}" for layer in wires if layer not in wired]
    for name, use in design.special_nets.items():
        if use not in ("POWER", "GROUND"):
            problems.append(f"special net {name} is not a supply (USE {use or 'unset'})")
    power_only = [layer for layer in layers if layers.index(top) < layers.index(layer) <= layers.index(top_supply)]
    report.add("routing layers", problems,
               f"signals on {allowed[0]} to {allowed[-1]} in the flow's settings and pins, on {wired[0]} to "
               f"{wired[-1]} in wires, {' and '.join(power_only)} for supplies only")


def check_always_on(report, design, masters):
    problems = []
    band = design.regions.get("ao_band", [])
    island = design.regions.get("ao_island", [])
    areas = band + island
    if not band:
        problems.append("the DEF has no region ao_band")
    inside_count = 0
    for name in design.components:
        box = box_of(design, masters, name)
        if box is None:
            continue
        if name.startswith("u_aon/"):
            if any(inside(box, area) for area in areas):
                inside_count += 1
            else:
                problems.append(f"always-on cell {name} at ({box[0]:.3f}, {box[1]:.3f}) is outside the band and island")
        elif name.startswith("u_core/"):
            x, y = centre(box)
            if any(area[0] < x < area[2] and area[1] < y < area[3] for area in areas):
                problems.append(f"switched cell {name} at ({box[0]:.3f}, {box[1]:.3f}) is inside an always-on region")
    for group, (members, region) in design.groups.items():
        boxes = design.regions.get(region or group, [])
        for member in members:
            box = box_of(design, masters, member) if member in design.components else None
            if box is not None and not any(inside(box, area) for area in boxes):
                problems.append(f"{member} of group {group} is outside region {region or group}")
    extent = ", ".join(f"y {area[1]:.3f} to {area[3]:.3f} um" for area in band)
    report.add("always-on band", problems, f"{inside_count} u_aon cells inside; band {extent or 'missing'}")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.port_of = {}
        for name, pin in design.pins.items():
            self.port_of.setdefault(pin["net"], []).append(name)

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.master(instance).pins.get(pin, ["", ""])[0]

    def is_repeater(self, instance):
        master = self.master(instance)
        return (not master.is_block and len(master.signal_pins("INPUT")) == 1
                and len(master.signal_pins("OUTPUT")) == 1 and "CLK" not in master.pins)

    def loads(self, net, depth=0):
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) != "INPUT":
                continue
            if self.is_repeater(instance) and depth < 16:
                output = self.master(instance).signal_pins("OUTPUT")[0]
                found += self.loads(self.design.net_of.get((instance, output)), depth + 1)
            else:
                found.append((instance, pin))
        return found

    def ports(self, net, depth=0):
        found = list(self.port_of.get(net, []))
        for instance, pin in self.design.nets.get(net, []):
            if instance != "PIN" and self.direction(instance, pin) == "INPUT" and self.is_repeater(instance) and depth < 16:
                output = self.master(instance).signal_pins("OUTPUT")[0]
                found += self.ports(self.design.net_of.get((instance, output)), depth + 1)
        return found

    def source_port(self, net):
        for _ in range(32):
            if net is None:
                return None
            if net in self.port_of:
                return self.port_of[net][0]
            drivers = [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                       if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            inputs = self.master(drivers[0][0]).signal_pins("INPUT")
            if "CLK" in inputs:
                inputs = ["CLK"]
            if len(inputs) != 1:
                return None
            net = self.design.net_of.get((drivers[0][0], inputs[0]))
        return None


def domain_of(design, name):
    for group, (members, _) in design.groups.items():
        if group.startswith("ao_") and name in members:
            return "always-on"
    if name.startswith("u_aon/"):
        return "always-on"
    if name.startswith("u_core/"):
        return "switched"
    return "top level"


def always_on_cells(design, masters):
    cells = {member for group, (members, _) in design.groups.items() if group.startswith("ao_") for member in members}
    areas = [area for region, boxes in design.regions.items() if region.startswith("ao_") for area in boxes]
    for name in design.components:
        box = box_of(design, masters, name)
        if box is None or name in cells:
            continue
        x, y = centre(box)
        if any(area[0] < x < area[2] and area[1] < y < area[3] for area in areas):
            cells.add(name)
    return cells


def bus_names(names):
    buses = {}
    for name in names:
        match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    labels = []
    for base, indices in sorted(buses.items()):
        bits = sorted(index for index in indices if index is not None)
        if not bits:
            labels.append(base)
        elif len(bits) == 1:
            labels.append(f"{base}[{bits[0]}]")
        else:
            labels.append(f"{base}[{bits[-1]}:{bits[0]}]")
    return labels


def driven_always_on(netlist, always_on, net):
    for instance, pin in netlist.design.nets.get(net, []):
        if instance == "PIN":
            return pin in netlist.design.pins and netlist.design.pins[pin]["direction"] == "INPUT"
        if netlist.direction(instance, pin) == "OUTPUT":
            return instance in always_on
    return False


def clamp_data_pin(netlist, always_on, instance, pin):
    if not CLAMP_GATE.search(instance):
        return False
    others = [other for other in netlist.master(instance).signal_pins("INPUT") if other != pin]
    return all(driven_always_on(netlist, always_on, netlist.design.net_of.get((instance, other))) for other in others)


def check_always_on_inputs(report, design, masters):
    netlist = Netlist(design, masters)
    always_on = always_on_cells(design, masters)
    problems = []
    reached = {}

    # Follow each input port through logic up to registers, macros and clamps
    # A path may leave the always-on cells and come back only through a clamp. Timing repair swaps the clamp's
    # inputs, so its data pin is the one whose partner, the isolation enable, has an always-on driver.
    for port, pin in sorted(design.pins.items()):
        if pin["direction"] != "INPUT" or pin["use"] in ("POWER", "GROUND"):
            continue
        seen = set()
        queue = [(pin["net"], ())]
        while queue:
            net, switched = queue.pop()
            if net is None or (net, bool(switched)) in seen:
                continue
            seen.add((net, bool(switched)))
            for instance, pin_name in design.nets.get(net, []):
                if instance == "PIN" or netlist.direction(instance, pin_name) != "INPUT":
                    continue
                master = netlist.master(instance)
                passed = switched
                if instance not in always_on:
                    passed = switched + (instance,)
                elif switched and clamp_data_pin(netlist, always_on, instance, pin_name):
                    continue
                elif switched:
                    reached[port] = reached.get(port, 0) + 1
                    problems.append(f"{port} reaches {instance}/{pin_name} through switched "
                                    f"{', '.join(switched[:3])}{' ...' if len(switched) > 3 else ''}")
                    continue
                else:
                    reached[port] = reached.get(port, 0) + 1
                if master.is_block or "CLK" in master.pins:
                    continue
                for output in master.signal_pins("OUTPUT"):
                    queue.append((design.net_of.get((instance, output)), passed))

    # Require the inputs that the floorplan routes to always-on logic
    for port in ALWAYS_ON_INPUTS:
        if port not in design.pins:
            problems.append(f"input {port} is missing")
        elif port not in reached:
            problems.append(f"input {port} reaches no always-on load, so the trace is broken")
    summary = (f"{len(reached)} inputs reach {sum(reached.values())} always-on pins "
               f"({', '.join(bus_names(reached))}), {len(always_on)} cells on VDD_AO")
    report.add("always-on inputs", problems, summary)


def trace_chain(netlist, index):
    design = netlist.design
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    if scan_in not in design.pins or scan_out not in design.pins:
        return [], f"port {scan_in} or {scan_out} is missing"
    net = design.pins[scan_in]["net"]
    chain = []
    seen = set()
    while True:
        loads = netlist.loads(net)
        scan_loads = [(instance, pin) for instance, pin in loads if pin == "SI"]
        if len(scan_loads) > 1:
            return chain, f"net {net} forks into {len(scan_loads)} scan inputs"
        if not scan_loads:
            if scan_out in netlist.ports(net):
                return chain, None
            for instance, pin in loads:
                if CLAMP_NAME in instance:
                    output = netlist.master(instance).signal_pins("OUTPUT")[0]
                    if scan_out in netlist.ports(design.net_of.get((instance, output))):
                        return chain, None
            last = chain[-1] if chain else scan_in
            return chain, f"chain stops after {last}: no scan input or {scan_out} follows"
        flop = scan_loads[0][0]
        if flop in seen:
            return chain, f"chain loops back to {flop}"
        seen.add(flop)
        chain.append(flop)
        net = design.net_of.get((flop, "QN")) or design.net_of.get((flop, "Q"))
        if net is None:
            return chain, f"{flop} drives no net"


def check_scan_chains(report, design, masters):
    netlist = Netlist(design, masters)
    problems = []
    scan_flops = {name for name, (master, _) in design.components.items()
                  if {"SI", "SE"} <= set(masters[master].pins)}
    on_chains = set()
    lengths = []
    by_clock = {}
    for index, (clock, domain) in sorted(CHAINS.items()):
        chain, error = trace_chain(netlist, index)
        lengths.append(len(chain))
        by_clock.setdefault(clock, []).append(len(chain))
        on_chains.update(chain)
        if error:
            problems.append(f"chain {index}: {error}")
        if not chain:
            problems.append(f"chain {index} holds no flop")
            continue
        clocks = {}
        domains = {}
        for flop in chain:
            source = netlist.source_port(design.net_of.get((flop, "CLK")))
            clocks.setdefault(source, flop)
            domains.setdefault(domain_of(design, flop), flop)
            if netlist.source_port(design.net_of.get((flop, "SE"))) != "scan_en":
                problems.append(f"chain {index}: the scan enable of {flop} does not come from scan_en")
        if set(clocks) != {clock}:
            problems.append(f"chain {index}: clocks {', '.join(str(c) for c in clocks)} "
                            f"(first flops {', '.join(clocks.values())}), expected {clock} alone")
        if set(domains) != {domain}:
            problems.append(f"chain {index}: domains {', '.join(domains)} (first flops {', '.join(domains.values())}), "
                            f"expected {domain} alone")
        if SYNCHRONIZER_FIRST_STAGE.search(chain[-1]):
            problems.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
    left = sorted(scan_flops - on_chains)
    if left:
        problems.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")
    summary = "; ".join(f"{len(sizes)} chains on {clock} of {min(sizes)} to {max(sizes)} flops"
                        for clock, sizes in by_clock.items())
    summary += f"; {len(on_chains)} of {len(scan_flops)} scan flops on a chain"
    report.add("scan chains", problems, summary)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--flow-part", help="folder of the part's outline stages, read beside --flow")
    parser.add_argument("--aspect", type=float, help="die width over height, where the limits set no die_aspect goal")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stage", choices=UTILIZATION_RANGE, default="placed", help="placed, or final with fillers")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    start = time.time()

    # Read the kit, the placed design and the flow settings
    say(f"reading the kit's LEF views from {arguments.platform}/lef")
    layers, masters, sites = read_lefs([Path(arguments.platform) / "lef" / name for name in KIT_LEFS])
    say(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    say(f"{len(design.components)} instances, {len(design.pins)} pins, {len(design.nets)} nets "
        f"in {time.time() - start:.1f} s")
    commands = read_flow_commands([arguments.flow] + ([arguments.flow_part] if arguments.flow_part else []))
    limits = tomllib.loads(Path(arguments.limits).read_text())
    plan = str(Path(arguments.flow_part or arguments.flow) / "plan.tcl")
    halo = flow_setting(commands, plan, "halo")
    missing = sorted({master for master, _ in design.components.values() if master not in masters})
    if missing:
        say(f"no LEF view for {', '.join(missing[:5])}")
        return 1

    # Hold the design to each rule
    report = Report()
    core = core_of(design, sites)
    check_utilization(report, design, masters, core, arguments.stage)
    check_outline(report, design, core, limits, arguments.aspect)
    if halo is None:
        report.add("keep-outs", [f"{plan} sets no halo"], "no halo setting")
    else:
        check_keepouts(report, design, masters, halo)
    check_pin_sides(report, design)
    check_macro_orientation(report, design, masters)
    check_routing_layers(report, design, layers, commands, limits, arguments.stage)
    check_always_on(report, design, masters)
    check_always_on_inputs(report, design, masters)
    lengths = check_scan_chains(report, design, masters)

    # Sum up
    failed = [rule["rule"] for rule in report.rules if not rule["passed"]]
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"def": arguments.def_file, "chain_lengths": lengths,
                                                    "rules": report.rules}, indent=1) + "\n")
    say(f"{len(report.rules) - len(failed)} rules passed, {len(failed)} failed, in {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
