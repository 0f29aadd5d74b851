#!/usr/bin/env python3
# Layout figures and clock-tree slew against their limits

import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import ASPECT_TOLERANCE, aspect_band
from signoff_netlist import MACROS, PLATFORM

UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 1.0
SLVT_MAX = 32.0
SINK_SLEW_TYPICAL = 60.0
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def say(text):
    print(f"signoff_layout: {text}", flush=True)


def liberty_files(corner):
    tag = CORNER_TAGS[corner]
    folder = PLATFORM / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += [folder / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"]
    return files + [folder / f"{name}.lib" for name in MACROS]


def read_limits(corner, needed):
    """Return the max transition in ps of the needed cell pins, from the pin or else from its library's default."""
    limits = {}
    cells = {master for master, _ in needed}
    for path in liberty_files(corner):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        scale = 1000.0 if unit and unit.group(1) == "ns" else 1.0
        default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            if cell not in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = [(match.start(), match.group(1)) for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)", body)]
            for number, (pin_start, pin) in enumerate(pins):
                pin_end = pins[number + 1][0] if number + 1 < len(pins) else len(body)
                own = re.search(r"\bmax_transition\s*:\s*([\d.]+)", body[pin_start:pin_end])
                if own:
                    limits[(cell, pin)] = float(own.group(1)) * scale
                elif default:
                    limits[(cell, pin)] = float(default.group(1)) * scale
    return limits


def read_report(path):
    figures = {}
    slews = []
    reads = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "figure" and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif words[0] == "slew" and len(words) == 8:
            clock, corner, kind, master, port, pin, slew = words[1:]
            slews.append((clock, corner, kind, master, port, pin, float(slew)))
        elif words[0] == "read" and len(words) == 5:
            reads.append((words[1], words[2], int(words[3]), int(words[4])))
        else:
            raise ValueError(f"{path}:{number}: unread line: {line}")
    return figures, slews, reads


def check_figures(figures, outline):
    low, high, goal, aspect = outline
    problems = []
    utilization = 100.0 * (figures["cell_area_um2"] + figures["tap_area_um2"] + figures["macro_area_um2"]) \
        / figures["core_area_um2"]
    slvt = 100.0 * figures["slvt_cells"] / figures["cells"]
    ratio = figures["die_width_um"] / figures["die_height_um"]
    core_ratio = figures["core_width_um"] / figures["core_height_um"]
    say(f"utilization {utilization:.1f}% (cells {figures['cell_area_um2']:.0f}, taps {figures['tap_area_um2']:.0f}, "
        f"macros {figures['macro_area_um2']:.0f} over a core of {figures['core_area_um2']:.0f} um2), "
        f"target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_BAND:.0f} point")
    target = f"{goal} of {low} to {high}" if goal else f"target {aspect:.3f} within {100 * ASPECT_TOLERANCE:.1f}%"
    say(f"outline {figures['die_width_um']:.2f} x {figures['die_height_um']:.2f} um, ratio {ratio:.3f} "
        f"(core {core_ratio:.3f}), {target}")
    say(f"SLVT {figures['slvt_cells']:.0f} of {figures['cells']:.0f} cells, {slvt:.1f}%, limit {SLVT_MAX:.0f}%")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
        problems.append(f"utilization {utilization:.1f}% is off {UTILIZATION_TARGET:.0f}% by more than "
                        f"{UTILIZATION_BAND:.0f} point")
    if goal and not low <= ratio <= high:
        problems.append(f"outline ratio {ratio:.4f} is outside {goal} of {low} to {high}")
    elif not goal and abs(ratio / aspect - 1) > ASPECT_TOLERANCE:
        problems.append(f"outline ratio {ratio:.3f} is off {aspect:.3f} by more than {100 * ASPECT_TOLERANCE:.1f}%")
    if slvt > SLVT_MAX:
        problems.append(f"SLVT share {slvt:.1f}% is over {SLVT_MAX:.0f}%")
    return problems


def check_slews(mode, slews, reads, limits, figures):
    problems = []
    for clock, corner, found, total in reads:
        if found != total:
            problems.append(f"{mode} {clock} {corner}: slew read at {found} of {total} pins")

    # Check that the trees reach every register and macro clock pin
    for corner in CORNER_TAGS:
        sinks = [row for row in slews if row[1] == corner and row[2] == "sink"]
        macros = sum(1 for row in sinks if row[3] in MACROS)
        registers = figures.get("registers", -1)
        macro_clocks = figures.get("macro_clock_pins", -1)
        if len(sinks) - macros != registers or macros != macro_clocks:
            problems.append(f"{mode} {corner}: the trees reach {len(sinks) - macros} registers and {macros} macro "
                            f"clock pins of {registers:.0f} and {macro_clocks:.0f}")
    if not problems:
        say(f"{mode}: the trees reach all {registers:.0f} registers and {macro_clocks:.0f} macro clock pins "
            f"at every corner, through {figures.get('clock_gates', 0):.0f} clock gates; "
            f"{figures.get('spare_registers', 0):.0f} spare flops have no clock")
    worst = {}
    for clock, corner, kind, master, port, pin, slew in slews:
        limit = limits[corner].get((master, port))
        if limit is None:
            problems.append(f"{mode} {corner}: no Liberty limit for {master}/{port} at {pin}")
            continue
        if kind == "sink" and corner == "typical":
            limit = min(limit, SINK_SLEW_TYPICAL)
        if slew > limit:
            problems.append(f"{mode} {corner}: {pin} slew {slew:.1f} ps over {limit:.0f} ps")
        key = (clock, corner, "sink" if kind == "sink" else "tree")
        if key not in worst or limit - slew < worst[key][2] - worst[key][1]:
            worst[key] = (pin, slew, limit)
    for (clock, corner, kind), (pin, slew, limit) in sorted(worst.items()):
        say(f"{mode:5s} {clock} {corner:7s} {kind}: worst {slew:5.1f} ps of {limit:3.0f} at {pin}")
    if not slews:
        problems.append(f"{mode}: no slew read")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--aspect", type=float, help="die width over height, where the limits set no die_aspect goal")
    arguments = parser.parse_args()
    try:
        outline = aspect_band(tomllib.loads(Path(arguments.limits).read_text()), arguments.aspect) + (arguments.aspect,)
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL: the outline can't be judged: {error}")
        return 1

    problems = []
    reports = {}
    for mode in arguments.modes:
        figures, slews, reads = {}, [], []
        for corner in CORNER_TAGS:
            try:
                corner_figures, corner_slews, corner_reads = read_report(Path(arguments.dir) / f"{mode}-{corner}.txt")
            except (OSError, ValueError, IndexError) as error:
                problems.append(f"{mode} {corner}: {error}")
                continue
            figures = figures or corner_figures
            slews += corner_slews
            reads += corner_reads
        reports[mode] = (figures, slews, reads)

    # Read the Liberty limits of the cell pins on the trees
    needed = {(row[3], row[4]) for _, slews, _ in reports.values() for row in slews}
    try:
        limits = {corner: read_limits(corner, needed) for corner in CORNER_TAGS}
    except OSError as error:
        say(f"FAIL: Liberty unread: {error}")
        return 1
    say(f"Liberty limits read for {len(needed)} cell pins at {len(limits)} corners")

    figures = None
    for mode, (mode_figures, slews, reads) in reports.items():
        if len(reads) != 6:
            problems.append(f"{mode}: {len(reads)} of 6 clock and corner sections")
        figures = figures or mode_figures
        problems += check_slews(mode, slews, reads, limits, mode_figures)
    if figures is None:
        problems.append("no figures read")
    else:
        try:
            problems += check_figures(figures, outline)
        except KeyError as error:
            problems.append(f"figure {error} missing")

    for problem in problems[:30]:
        say(f"FAIL: {problem}")
    if len(problems) > 30:
        say(f"FAIL: and {len(problems) - 30} more")
    say(f"{'FAILED' if problems else 'passed'}: {len(problems)} problems over modes {', '.join(arguments.modes)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
