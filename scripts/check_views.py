#!/usr/bin/env python3
# Hand-off view check

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import finish_views
from signoff_netlist import NetlistError

TOP = "match_engine"
CLOCKS = ("eng_clk", "fab_clk")
RAILS = {"VDD_SW": "POWER", "VDD_AO": "POWER", "VSS": "GROUND"}
HERE = Path(__file__).resolve().parent
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SESSION_SECONDS = 600


class ViewError(Exception):
    pass


def say(text):
    print(f"check_views: {text}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    if path.stat().st_size == 0:
        raise ViewError(f"{path}: empty")
    return path.read_text()


def read_ports(path):
    """Return {bit: direction} of the top module's ports, buses split into bits."""
    text = read_text(path)
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ViewError(f"{path}: no module {TOP}")
    listed = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    ports = {}
    for line in text[header.end():].splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*;", line)
        if not match:
            break
        way, high, low, names = match.groups()
        for name in re.split(r"\s*,\s*", names):
            declared[name] = (way, high, low)
            if high is None:
                ports[name] = way
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = way
    if sorted(listed) != sorted(declared):
        differing = sorted(set(listed) ^ set(declared))
        raise ViewError(f"{path}: ports listed and declared differ: {' '.join(differing[:5])}")
    return ports, declared


def read_die(path):
    """Return the die's width and height in um from the DEF's header."""
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) < 2:
                    raise ViewError(f"{path}:{number}: unread die area: {line.strip()}")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise ViewError(f"{path}: no DIEAREA before the components")


# Abstract

def lef_statement(path, number, line, pattern):
    match = re.fullmatch(pattern, line)
    if not match:
        raise ViewError(f"{path}:{number}: unread line: {line}")
    return match.groups()


def read_lef(path):
    """Return {macro: {"size": (w, h), "pins": {name: pin}, "obstructions": {layer: [rect]}}}."""
    text = read_text(path)
    macros = {}
    stack = []
    done = False
    macro = pin = layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        context = stack[-1][0] if stack else "LIBRARY"
        if done:
            raise ViewError(f"{path}:{number}: text after END LIBRARY")
        if words == ["END", "LIBRARY"] and not stack:
            done = True
        elif words[0] == "END":
            if not stack:
                raise ViewError(f"{path}:{number}: unmatched {line}")
            kind, name = stack.pop()
            if words[1:] != ([] if kind in ("PORT", "OBS") else [name]):
                raise ViewError(f"{path}:{number}: {line} closes {kind} {name}".rstrip())
            layer = None
        elif context == "LIBRARY" and words[0] == "MACRO" and len(words) == 2:
            macro = macros.setdefault(words[1], {"size": None, "pins": {}, "obstructions": {}})
            stack.append(("MACRO", words[1]))
        elif context == "LIBRARY" and line == "UNITS":
            stack.append(("UNITS", "UNITS"))
        elif context == "MACRO" and words[0] == "PIN" and len(words) == 2:
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            stack.append(("PIN", words[1]))
        elif context == "MACRO" and line == "OBS":
            stack.append(("OBS", ""))
        elif context == "PIN" and line == "PORT":
            stack.append(("PORT", ""))
        elif context == "MACRO" and words[0] == "SIZE":
            width, height = lef_statement(path, number, line, r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
            macro["size"] = (float(width), float(height))
        elif context == "PIN" and words[0] == "DIRECTION":
            pin["direction"] = lef_statement(path, number, line, r"DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)\s*;")[0]
        elif context == "PIN" and words[0] == "USE":
            pin["use"] = lef_statement(path, number, line, r"USE\s+(SIGNAL|POWER|GROUND|CLOCK|ANALOG|TIEOFF)\s*;")[0]
        elif context in ("PORT", "OBS") and words[0] == "LAYER":
            layer = lef_statement(path, number, line, r"LAYER\s+(\S+)(?:\s+[^;]*)?\s*;")[0]
        elif context in ("PORT", "OBS") and words[0] == "RECT":
            values = lef_statement(path, number, line, r"RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
            if layer is None:
                raise ViewError(f"{path}:{number}: shape without a layer")
            rect = [float(value) for value in values]
            if context == "PORT":
                pin["shapes"].append((layer, rect))
            else:
                macro["obstructions"].setdefault(layer, []).append(rect)
        elif context in ("PORT", "OBS") and words[0] == "POLYGON":
            raise ViewError(f"{path}:{number}: polygon shapes are not read: {line}")
        elif context != "PORT" and line.endswith(";"):
            continue
        else:
            raise ViewError(f"{path}:{number}: unread line: {line}")
    if stack or not done:
        raise ViewError(f"{path}: ends inside {stack[-1][0] if stack else 'the library'}")
    return macros


def union_area(rects, window):
    """Return the area of the rectangles' union within the window, in squared units of the integer grid."""
    x0, y0, x1, y1 = window
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({value for rect in clipped for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_lef(path, ports, die, limits, tech_lef, edges=()):
    failures = []
    macros = read_lef(path)
    if TOP not in macros:
        return [f"{path}: no macro {TOP}"]
    macro = macros[TOP]
    name = Path(path).name
    if macro["size"] is None:
        failures.append(f"{name}: no SIZE")
    elif any(abs(got - want) > 0.0005 for got, want in zip(macro["size"], die)):
        failures.append(f"{name}: SIZE {macro['size'][0]} BY {macro['size'][1]} is not the die's {die[0]} by {die[1]}")
    pins = macro["pins"]
    signal_layers = [f"M{index}" for index in range(1, int(limits["routing"]["top_layer"].lstrip("M")) + 1)]
    on_edge = lambda rect: min(rect[0], rect[1], die[0] - rect[2], die[1] - rect[3]) < 0.0005
    for port, way in ports.items():
        if port not in pins:
            failures.append(f"{name}: port {port} is missing")
        elif pins[port]["direction"] != way.upper():
            failures.append(f"{name}: port {port} is {pins[port]['direction']}, the netlist has {way}")
        elif not pins[port]["shapes"]:
            failures.append(f"{name}: port {port} has no shape")
        elif any(layer not in signal_layers for layer, _ in pins[port]["shapes"]):
            failures.append(f"{name}: port {port} has a shape above the signal layers")
        elif not any(on_edge(rect) for _, rect in pins[port]["shapes"]):
            failures.append(f"{name}: port {port} has no shape on the die's edge")
    for extra in sorted(set(pins) - set(ports) - set(RAILS)):
        failures.append(f"{name}: pin {extra} is not a port of the netlist")
    supply_layer = limits["routing"]["top_supply_layer"]
    rail_shapes = []
    for rail, use in RAILS.items():
        if rail not in pins:
            failures.append(f"{name}: rail {rail} is missing")
        elif pins[rail]["use"] != use:
            failures.append(f"{name}: rail {rail} is USE {pins[rail]['use']}, not {use}")
        elif not any(layer == supply_layer for layer, _ in pins[rail]["shapes"]):
            failures.append(f"{name}: rail {rail} has no shape on {supply_layer}")
        else:
            rail_shapes += [rect for layer, rect in pins[rail]["shapes"] if layer == supply_layer]

    # Require the obstructions to cover every routed layer and the supply layers
    # Only the rail pins and the spacing around them may stay open on the top supply layer.
    units = 1000
    scale = lambda rect: [round(value * units) for value in rect]
    window = [0, 0, round(die[0] * units), round(die[1] * units)]
    full = window[2] * window[3]
    supply_index = int(supply_layer.lstrip("M"))
    rule = finish_views.spacing_rule(tech_lef, supply_layer)
    spacing = finish_views.least_spacing(tech_lef) if edges else {}
    for index in range(1, supply_index + 1):
        layer = f"M{index}"
        covered = [scale(rect) for rect in macro["obstructions"].get(layer, [])]

        # Count the cleared strips at abutted edges as covered, half the layer's least spacing wide
        # The abutment checks hold the layout to leave them empty but for the ring pins.
        if edges:
            if spacing.get(layer) is None:
                failures.append(f"{name}: {layer} has no spacing in {tech_lef} for its edge clearance")
                continue
            clear = -(-round(spacing[layer] * units) // 2)
            strips = {"west": [0, 0, clear, window[3]], "east": [window[2] - clear, 0, window[2], window[3]],
                      "south": [0, 0, window[2], clear], "north": [0, window[3] - clear, window[2], window[3]]}
            covered += [strips[edge] for edge in edges]
        if layer == supply_layer:
            for rect in rail_shapes:
                gap = finish_views.keep_clear(rule, max(rect[2] - rect[0], rect[3] - rect[1]))
                covered.append(scale([rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap]))
        open_area = full - union_area(covered, window)
        if open_area > 0:
            what = "the obstruction, the rail pins and their spacing" if layer == supply_layer else "the obstruction"
            failures.append(f"{name}: {open_area / units / units:.3f} um2 of {layer} lies outside {what}")
    counts = ", ".join(f"{rail} {sum(1 for layer, _ in pins[rail]['shapes'] if layer == supply_layer)}"
                       for rail in RAILS if rail in pins)
    say(f"{name}: {len(pins)} pins, {len(ports)} ports, shapes on {supply_layer}: {counts}; "
        f"obstructions on {' '.join(sorted(macro['obstructions'], key=lambda layer: (len(layer), layer)))}")
    return failures


def run_session(timer, script, environment, log, what):
    """Run a Tcl script in the layout tool and return its log, failing on a non-zero exit or a time-out."""
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        result = subprocess.run(shlex.split(timer) + [str(script)], env={**os.environ, **environment},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{what}: no end after {SESSION_SECONDS} s")
    except OSError as error:
        raise ViewError(f"{what}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", result.stdout, re.M):
        tail = [line for line in result.stdout.splitlines() if line.strip()][-3:]
        raise ViewError(f"{what}: exit {result.returncode}, see {log}: {' | '.join(tail)}")
    return result.stdout, time.monotonic() - start


def check_abstract(path, tech_lef, timer, out, limits):
    """Read the abstract with the kit in the layout tool and judge each rail shape on the supply layer."""
    failures = []
    report = out / "abstract.txt"
    supply_layer = limits["routing"]["top_supply_layer"]
    _, seconds = run_session(timer, HERE / "views_abstract.tcl",
                             {"TECH_LEF": str(tech_lef), "ABSTRACT": str(path), "TOP": TOP, "LAYER": supply_layer,
                              "RAILS": " ".join(RAILS), "REPORT": str(report)}, out / "abstract.log", "abstract session")
    shapes = {rail: [] for rail in RAILS}
    landing = None
    for number, line in enumerate(read_text(report).splitlines(), 1):
        words = line.split()
        if words[:1] == ["landing"] and len(words) == 2:
            landing = float(words[1])
        elif words[:1] == ["shape"] and len(words) == 9 and words[1] in shapes:
            rail = words[1]
            x0, y0, x1, y1, distance, needed, width = (float(value) for value in words[2:])
            shapes[rail].append((x0, y0, x1, y1, distance, needed, width))
        else:
            raise ViewError(f"{report}:{number}: unread line: {line}")
    if landing is None:
        raise ViewError(f"{report}: no landing width")
    name = Path(path).name
    for rail, found in shapes.items():
        if not found:
            failures.append(f"{name}: rail {rail} has no shape on {supply_layer} in the layout tool")
            continue
        covered = [shape for shape in found if shape[4] < 0]
        near = [shape for shape in found if 0 <= shape[4] < shape[5]]
        narrow = [shape for shape in found if shape[6] < landing]
        for shape in covered[:3]:
            failures.append(f"{name}: rail {rail} shape at ({shape[0]:g}, {shape[1]:g}) is covered by the "
                            f"{supply_layer} obstruction")
        for shape in near[:3]:
            failures.append(f"{name}: rail {rail} shape at ({shape[0]:g}, {shape[1]:g}) lies {shape[4]:g} um from the "
                            f"{supply_layer} obstruction, under the {shape[5]:g} um that the rule asks")
        for shape in narrow[:3]:
            failures.append(f"{name}: rail {rail} shape at ({shape[0]:g}, {shape[1]:g}) is {shape[6]:g} um wide, too "
                            f"narrow for a via from above ({landing:g} um)")
        reachable = len(found) - len({id(shape) for shape in covered + near + narrow})
        say(f"{name}: {rail}: {reachable} of {len(found)} shapes on {supply_layer} reachable in the layout tool")
    say(f"{name}: read with the kit's technology in {seconds:.0f} s")
    return failures


# Timing models

def liberty_lines(path, text):
    """Yield (line number, statement), with comments taken out and continued lines joined."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        statement = (pending + line).strip()
        pending = ""
        if statement:
            yield start, statement
    if pending:
        raise ViewError(f"{path}:{start}: file ends in a continued line")


def read_liberty(path):
    """Return {"voltages": {name}, "cells": {cell: {"pins", "buses", "supplies"}}}, each pin entry with its
    direction, clock flag, supply relations and timing groups; a bus's pin without a direction takes its bus's."""
    text = read_text(path)
    cells = {}
    voltages = set()
    stack = []
    done = False
    for number, line in liberty_lines(path, text):
        group = re.fullmatch(r"(\w+)\s*\(\s*(.*?)\s*\)\s*\{", line)
        attribute = re.fullmatch(r"(\w+)\s*:\s*(.+?)\s*;", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if done:
            raise ViewError(f"{path}:{number}: text after the library")
        kinds = [kind for kind, _, _ in stack]
        if group:
            kind, name = group.group(1), group.group(2).strip('"')
            entry = None
            if not stack and kind != "library":
                raise ViewError(f"{path}:{number}: {kind} outside the library")
            if kind == "cell" and kinds == ["library"]:
                cells[name] = {"pins": {}, "buses": {}, "supplies": {}}
            elif kind == "pg_pin" and kinds == ["library", "cell"]:
                entry = {"pg_type": None}
                cells[stack[1][1]]["supplies"][name] = entry
            elif kind in ("pin", "bus") and kinds[1:2] == ["cell"] and set(kinds[2:]) <= {"bus"}:
                bus = stack[-1][2] if kinds[-1] == "bus" else None
                if kind == "pin" and bus and "[" not in name:
                    name = f"{stack[-1][1]}[{name}]"
                entry = {"direction": None, "clock": False, "arcs": 0, "bus": bus, "related_power_pin": None,
                         "related_ground_pin": None, "power_down_function": None}
                cells[stack[1][1]]["pins" if kind == "pin" else "buses"][name] = entry
            elif kind == "timing" and kinds[-1] == "pin" and kinds[1:2] == ["cell"]:
                stack[-1][2]["arcs"] += 1
            stack.append((kind, name, entry))
        elif line == "}":
            if not stack:
                raise ViewError(f"{path}:{number}: unmatched }}")
            stack.pop()
            done = not stack
        elif attribute and stack and stack[-1][2] is not None:
            key, value = attribute.group(1), attribute.group(2).strip('"')
            if key in stack[-1][2]:
                stack[-1][2][key] = value == "true" if key == "clock" else value
        elif complex_attribute and kinds == ["library"] and complex_attribute.group(1) == "voltage_map":
            voltages.add(complex_attribute.group(2).split(",")[0].strip().strip('"'))
        elif (attribute or complex_attribute) and stack:
            continue
        else:
            raise ViewError(f"{path}:{number}: unread line: {line[:80]}")
    if not done:
        raise ViewError(f"{path}: ends inside {stack[-1][0] if stack else 'nothing'}")
    for cell in cells.values():
        for entry in cell["pins"].values():
            for key in ("direction", "related_power_pin", "related_ground_pin"):
                if entry[key] is None and entry["bus"]:
                    entry[key] = entry["bus"][key]
    return {"voltages": voltages, "cells": cells}


def check_liberty(path, ports, supplies):
    failures = []
    library = read_liberty(path)
    cells = library["cells"]
    name = Path(path).name
    if TOP not in cells:
        return [f"{name}: no cell {TOP}"]
    pins = cells[TOP]["pins"]
    for port, way in ports.items():
        if port not in pins:
            failures.append(f"{name}: port {port} is missing")
        elif pins[port]["direction"] != way:
            failures.append(f"{name}: port {port} is {pins[port]['direction']}, the netlist has {way}")
    for bus, entry in cells[TOP]["buses"].items():
        ways = {way for port, way in ports.items() if port.startswith(f"{bus}[")}
        if not ways:
            failures.append(f"{name}: bus {bus} is not a port of the netlist")
        elif entry["direction"] is not None and {entry["direction"]} != ways:
            failures.append(f"{name}: bus {bus} is {entry['direction']}, the netlist has {' '.join(sorted(ways))}")
    for extra in sorted(set(pins) - set(ports)):
        failures.append(f"{name}: pin {extra} is not a port of the netlist")
    for clock in CLOCKS:
        if clock not in pins or not pins[clock]["clock"]:
            failures.append(f"{name}: {clock} is no clock pin")

    # Require the rails as supply pins, and a related supply on every signal pin
    declared = cells[TOP]["supplies"]
    for rail, use in RAILS.items():
        want = "primary_ground" if use == "GROUND" else "primary_power"
        if rail not in declared:
            failures.append(f"{name}: rail {rail} is no pg_pin")
        elif declared[rail]["pg_type"] != want:
            failures.append(f"{name}: rail {rail} has pg_type {declared[rail]['pg_type']}, not {want}")
        if rail not in library["voltages"]:
            failures.append(f"{name}: rail {rail} has no voltage_map")
    counts = {}
    for port, entry in sorted(pins.items()):
        if port not in supplies:
            continue
        direction, supply, _ = supplies[port]
        power, ground = entry["related_power_pin"], entry["related_ground_pin"]
        if power is None:
            failures.append(f"{name}: pin {port} has no related_power_pin")
        elif power != supply:
            failures.append(f"{name}: pin {port} has related_power_pin {power}, its cells are on {supply}")
        if ground is None:
            failures.append(f"{name}: pin {port} has no related_ground_pin")
        elif ground != "VSS":
            failures.append(f"{name}: pin {port} has related_ground_pin {ground}, not VSS")
        for related in (power, ground):
            if related is not None and related not in declared:
                failures.append(f"{name}: pin {port} names {related}, which is no pg_pin")
        if direction == "output" and entry["power_down_function"] is None:
            failures.append(f"{name}: output {port} has no power_down_function")
        if power is not None:
            counts[power] = counts.get(power, 0) + 1
    timed = sum(1 for pin in pins.values() if pin["arcs"])
    relations = ", ".join(f"{count} on {supply}" for supply, count in sorted(counts.items()))
    say(f"{name}: {len(pins)} pins, {timed} with timing groups, {sum(pin['arcs'] for pin in pins.values())} groups; "
        f"related supplies: {relations}")
    return failures


def join_commands(text):
    """Return the SDC's commands, continued lines joined, comments and blank lines left out."""
    text = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def model_constraints(block_sdc, references):
    """Turn the block's written constraints into a top's for the model alone.

    Port delays that count from a reference pin inside the block count from a virtual clock whose latency is that
    pin's clock arrival, early and late. Constraints on the block's inner pins and cells are left out: the model
    holds their effect in its arcs.
    """
    commands = join_commands(block_sdc)
    clocks = {}
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+)(?: -waveform \{([^}]*)\})?", command)
        if match:
            clocks[match.group(1)] = (match.group(2), match.group(3))
    reference_clocks = {}
    for pin, clock, early, late in references:
        if clock not in clocks:
            raise ViewError(f"reference pin {pin} arrives on {clock}, which is no clock of the constraints")
        count = sum(1 for key in reference_clocks if key[0] == clock)
        virtual = f"{clock}_at_reference" + (f"_{count + 1}" if count else "")
        reference_clocks[(clock, pin)] = (virtual, early, late)
    kept = []
    dropped = {}
    keep_always = ("create_clock", "set_propagated_clock", "set_load", "set_driving_cell", "set_input_transition",
                   "set_max_transition", "set_max_capacitance", "set_max_fanout", "set sta_crpr_enabled")
    exceptions = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
    for command in commands:
        word = command.split()[0]
        inner = re.search(r"\[get_(pins|cells|nets)\b", re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", command))
        lib_cells = "[get_lib_cells" in command
        if word == "current_design":
            continue
        if inner or (lib_cells and word != "set_driving_cell"):
            dropped[word] = dropped.get(word, 0) + 1
            continue
        if word in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
            if match:
                clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
                if not clock or (clock.group(1), match.group(1)) not in reference_clocks:
                    raise ViewError(f"no clock arrival for the reference pin in: {command[:120]}")
                virtual = reference_clocks[(clock.group(1), match.group(1))][0]
                command = command.replace(match.group(0), "").replace(
                    f"-clock [get_clocks {{{clock.group(1)}}}]", f"-clock [get_clocks {{{virtual}}}]")
            kept.append(command)
        elif word == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty (-setup|-hold) (\S+) (\S+)", command)
            if not match or match.group(3) not in clocks:
                raise ViewError(f"unread clock uncertainty: {command}")
            kept.append(command)
            for (clock, _), (virtual, _, _) in reference_clocks.items():
                if clock == match.group(3):
                    kept.append(f"set_clock_uncertainty {match.group(1)} {match.group(2)} {virtual}")
        elif word in exceptions:
            for clock in clocks:
                virtuals = [virtual for (base, _), (virtual, _, _) in reference_clocks.items() if base == clock]
                command = command.replace(f"[get_clocks {{{clock}}}]", f"[get_clocks {{{' '.join([clock] + virtuals)}}}]")
            kept.append(command)
        elif word in ("set_case_analysis", "set_timing_derate") or command.startswith(keep_always):
            kept.append(command)
        else:
            raise ViewError(f"unread constraint: {command[:120]}")
    virtual_clocks = []
    for (clock, pin), (virtual, early, late) in reference_clocks.items():
        period, waveform = clocks[clock]
        shape = f" -waveform {{{waveform}}}" if waveform else ""
        virtual_clocks += [f"# {virtual}: the clock's arrival at {pin}",
                           f"create_clock -name {virtual} -period {period}{shape}",
                           f"set_clock_latency -min {early} [get_clocks {{{virtual}}}]",
                           f"set_clock_latency -max {late} [get_clocks {{{virtual}}}]"]
    head = [command for command in kept if command.startswith("create_clock")]
    rest = [command for command in kept if not command.startswith("create_clock")]
    return "\n".join(head + virtual_clocks + rest) + "\n", dropped


def top_netlist(declared, path):
    names = list(declared)
    lines = [f"// Generated by scripts/check_views.py: one {TOP} at a top of its own", f"module top ({', '.join(names)});"]
    for port, (way, high, low) in declared.items():
        lines.append(f"  {way} {f'[{high}:{low}] ' if high is not None else ''}{port};")
    lines.append(f"  {TOP} block ({', '.join(f'.{port}({port})' for port in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def cell_libraries(constraints, platform, corner):
    """Return the kit's Liberty files of the corner that define the cells that the constraints name."""
    wanted = set(re.findall(r"-lib_cell (\S+)", constraints))
    found = []
    tag = CORNER_TAGS[corner]
    for path in sorted((Path(platform) / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{tag}_nldm_*.lib*")):
        if not wanted:
            break
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        names = {cell for cell in wanted if re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)}
        if names:
            found.append(path)
            wanted -= names
    if wanted:
        raise ViewError(f"no {tag} library of the kit defines {' '.join(sorted(wanted))}")
    return found


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise ViewError(f"{path}:{number}: unread line: {line}")
        value = lambda word: None if word == "INF" else float(word)
        try:
            slacks[words[0]] = (words[1], value(words[2]), value(words[3]))
        except ValueError:
            raise ViewError(f"{path}:{number}: unread slack: {line}")
    return slacks


def check_timing(path, arguments, declared, out):
    """Time every port of the model alone at a top, and compare with the routed block in the same mode and corner."""
    match = re.fullmatch(rf"{TOP}_(\w+)_(slow|fast|typical)\.lib", Path(path).name)
    if not match:
        return [f"{Path(path).name}: no mode and corner in the name"]
    mode, corner = match.groups()
    name = Path(path).name
    work = out / f"{mode}_{corner}"
    sdc = arguments.sdc.replace("{mode}", mode)
    read_text(sdc)

    _, block_seconds = run_session(arguments.timer, HERE / "views_block.tcl",
                                   {"MODE": mode, "CORNER": corner, "SDC": sdc, "DB": arguments.db,
                                    "SPEF": arguments.spef, "OUT": str(work)},
                                   work / "block.log", f"{name}: block session")
    references = []
    for number, line in enumerate(read_text(work / "references.txt").splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise ViewError(f"{work / 'references.txt'}:{number}: unread line: {line}")
        references.append((words[0], words[1], float(words[2]), float(words[3])))
    constraints, dropped = model_constraints(read_text(work / "block.sdc"), references)
    (work / "model.sdc").write_text(f"# Generated by scripts/check_views.py from {work / 'block.sdc'}\n" + constraints)
    top_netlist(declared, work / "top.v")
    libraries = cell_libraries(constraints, arguments.platform, corner)
    _, model_seconds = run_session(arguments.timer, HERE / "views_model.tcl",
                                   {"CELL_LIBS": " ".join(str(library) for library in libraries), "MODEL": str(path),
                                    "NETLIST": str(work / "top.v"), "TOP": "top", "SDC": str(work / "model.sdc"),
                                    "OUT": str(work)},
                                   work / "model.log", f"{name}: model session")

    # Compare each port's setup and hold slack
    block = read_slacks(work / "block_slack.txt")
    model = read_slacks(work / "model_slack.txt")
    clock_ports = set(re.findall(r"create_clock -name \S+ -period \S+(?: -waveform \{[^}]*\})? \[get_ports \{(\S+)\}\]",
                                 constraints))
    failures = []
    if set(block) != set(model):
        differing = sorted(set(block) ^ set(model))
        failures.append(f"{name}: the block and the model's top have other ports: {' '.join(differing[:5])}")
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = {"setup": 0, "hold": 0}
    untimed = []
    model_only = []
    rows = []
    for port in sorted(set(block) & set(model) - clock_ports):
        for index, check in ((1, "setup"), (2, "hold")):
            own, seen = block[port][index], model[port][index]
            if own is None and seen is None:
                continue
            if seen is None:
                failures.append(f"{name}: {port} {check} is untimed in the model, {own:.1f} ps in the block")
                continue
            if own is None:
                model_only.append(f"{port} {check}")
                continue
            difference = seen - own
            compared[check] += 1
            rows.append(f"{port} {check} {own:.1f} {seen:.1f} {difference:+.1f}")
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > arguments.tolerance:
                failures.append(f"{name}: {port} {check} slack {seen:.1f} ps in the model, {own:.1f} ps in the block "
                                f"({difference:+.1f} ps)")
        if all(block[port][index] is None for index in (1, 2)):
            untimed.append(port)
    (work / "compare.txt").write_text("port check block model difference\n" + "\n".join(rows) + "\n")
    largest = "; ".join(f"{check} {value:+.1f} ps at {port}" if port else f"{check} none"
                        for check, (value, port) in worst.items())
    say(f"{name}: {compared['setup']} setup and {compared['hold']} hold slacks compared, largest difference "
        f"{largest}; sessions {block_seconds:.0f} s and {model_seconds:.0f} s")
    left_out = ", ".join(f"{count} {word}" for word, count in sorted(dropped.items()))
    say(f"{name}: {len(references)} reference clocks; left out at the top as inside the model: {left_out or 'nothing'}")
    if untimed:
        say(f"{name}: untimed in the block and the model: {' '.join(finish_views.bus_ranges(untimed))}")
    if model_only:
        say(f"{name}: note: {len(model_only)} slacks timed only in the model, such as {model_only[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--db", required=True, help="routed database of the block")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", required=True, help="each mode's constraints, with {mode} in the path")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ps")
    parser.add_argument("--limits", required=True, help="locked limits of the sign-off configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge-clearance", default="",
                        help="die edges whose strip the abstract leaves open, such as west,east")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        ports, declared = read_ports(arguments.netlist)
        die = read_die(arguments.def_file)
        limits = tomllib.loads(Path(arguments.limits).read_text())
        supplies = finish_views.port_supplies(arguments.netlist, arguments.def_file)
    except (ViewError, finish_views.ViewError, NetlistError, OSError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{arguments.netlist}: {len(ports)} ports; die {die[0]} x {die[1]} um; supplies from the netlist and DEF: "
        f"{finish_views.count_supplies(supplies)}")

    edges = [edge for edge in arguments.edge_clearance.split(",") if edge]
    checks = [(check_lef, arguments.lef, (ports, die, limits, arguments.tech, edges)),
              (check_abstract, arguments.lef, (arguments.tech, arguments.timer, out, limits))]
    for lib in arguments.lib:
        checks += [(check_liberty, lib, (ports, supplies)), (check_timing, lib, (arguments, declared, out))]
    for check, path, extra in checks:
        try:
            failures += check(path, *extra)
        except (ViewError, finish_views.ViewError, OSError, UnicodeDecodeError) as error:
            failures.append(str(error))

    for failure in failures[:40]:
        say(failure)
    if len(failures) > 40:
        say(f"and {len(failures) - 40} more")
    views = 1 + len(arguments.lib)
    if failures:
        say(f"FAIL: {len(failures)} faults in {views} views")
        return 1
    say(f"PASS: {views} views, port slacks within {arguments.tolerance:g} ps of the block's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
