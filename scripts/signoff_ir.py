#!/usr/bin/env python3
# IR drop maps and limit

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

RAILS = {"VDD_SW": 0.7, "VDD_AO": 0.7, "VSS": 0.0}
SUPPLY = 0.7
PIXELS_PER_UM = 3
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 3 x 5 glyphs, one row of three bits after another from the top
GLYPHS = {
    "0": 0o75557, "1": 0o26227, "2": 0o71747, "3": 0o71717, "4": 0o55711, "5": 0o74717, "6": 0o74757,
    "7": 0o71111, "8": 0o75757, "9": 0o75717, ".": 0o00002, "%": 0o51245, "m": 0o00775, "V": 0o55552,
    "D": 0o65556, "S": 0o74717, "W": 0o55575, "A": 0o25755, "O": 0o75557, "_": 0o00007, "x": 0o05250,
    " ": 0,
}
COLOURS = numpy.array([[40, 40, 160], [0, 150, 220], [40, 190, 80], [240, 220, 40], [220, 40, 30]], float)


def say(text):
    print(f"signoff_ir: {text}", flush=True)


def colour(share):
    position = numpy.clip(share, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(numpy.uint8)


def write_text(image, x, y, text, size=3):
    for character in text:
        bits = GLYPHS[character]
        for row in range(5):
            for column in range(3):
                if bits >> (14 - 3 * row - column) & 1:
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += 4 * size


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_map(path, rail, points, drops, die, bumps, scale):
    """Draw the worst scaled drop in every square micron, with the rail's bumps outlined."""
    worst = numpy.full((int(die[1]) + 1, int(die[0]) + 1), -1.0)
    columns = numpy.clip(points[:, 0].astype(int), 0, worst.shape[1] - 1)
    rows = numpy.clip((die[1] - points[:, 1]).astype(int), 0, worst.shape[0] - 1)
    numpy.maximum.at(worst, (rows, columns), drops)
    worst = worst.repeat(PIXELS_PER_UM, axis=0).repeat(PIXELS_PER_UM, axis=1)
    height, width = worst.shape
    top = max(drops.max(), 1e-6)
    picture = numpy.full((height, width, 3), 235, numpy.uint8)
    filled = worst >= 0
    picture[filled] = colour(worst[filled] / top)

    # Outline the bumps of the rail
    half = 8.0 * PIXELS_PER_UM
    for x, y in bumps:
        x0, x1 = int(x * PIXELS_PER_UM - half), int(x * PIXELS_PER_UM + half)
        y0, y1 = int((die[1] - y) * PIXELS_PER_UM - half), int((die[1] - y) * PIXELS_PER_UM + half)
        picture[max(y0, 0):y1, [max(x0, 0), min(x1, width - 1)]] = 0
        picture[[max(y0, 0), min(y1, height - 1)], max(x0, 0):x1] = 0

    # Frame the map with a title and a colour scale
    margin = 40
    canvas = numpy.full((height + 2 * margin, width + 5 * margin, 3), 255, numpy.uint8)
    canvas[margin:margin + height, margin:margin + width] = picture
    canvas[margin - 1, margin - 1:margin + width + 1] = 0
    canvas[margin + height, margin - 1:margin + width + 1] = 0
    canvas[margin - 1:margin + height + 1, [margin - 1, margin + width]] = 0
    bar = colour(numpy.linspace(1.0, 0.0, height))
    canvas[margin:margin + height, margin + width + 20:margin + width + 40] = bar[:, None, :]
    write_text(canvas, margin, 12, f"{rail} {scale:.2f}x")
    write_text(canvas, margin + width + 46, margin, f"{top * 1e3:.1f}mV")
    write_text(canvas, margin + width + 46, margin + 22, f"{top / SUPPLY * 100:.2f}%")
    write_text(canvas, margin + width + 46, margin + height - 15, "0mV")
    write_png(path, canvas)


def macro_power(def_file, limits):
    """Return the count of macros in the DEF and their power in mW at the limits' macro_mw."""
    power = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})
    if not power:
        raise ValueError(f"{limits} gives no [power] macro_mw")
    count = 0
    total = 0.0
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                return count, total
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[2] in power:
                count += 1
                total += float(power[words[2]])
    raise ValueError(f"{def_file}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--limits", required=True, help="locked limits with the specified macro power")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)
    problems = []

    # Read the die, the bumps and the solver's own summary
    try:
        with open(arguments.def_file) as handle:
            head = handle.read(20000)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        box = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups()]
        die = (box[2] - box[0], box[3] - box[1])
        bumps = {rail: [] for rail in RAILS}
        for line in Path(arguments.bumps).read_text().splitlines():
            if line and not line.startswith("#"):
                net, x, y, _ = line.split()
                bumps[net].append((float(x), float(y)))
        report = (folder / "report.txt").read_text()
        macros, macro_mw = macro_power(arguments.def_file, arguments.limits)
        solved_mw = float(re.match(r"power at the workload: cells \S+ mW, macros (\S+) mW", report).group(1))
    except (OSError, AttributeError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL: inputs unread: {error}")
        return 1
    say(report.splitlines()[0])

    # Hold the solved macro power to the limits
    say(f"{macros} macros at {macro_mw:.2f} mW by {arguments.limits}, {solved_mw:.1f} mW in the solution")
    if macros == 0 or abs(solved_mw - macro_mw) > 0.051:
        problems.append(f"the solution takes {solved_mw:.1f} mW for the macros, {arguments.limits} gives "
                        f"{macro_mw:.2f} mW for {macros}")
    pattern = re.compile(rf"^(\S+)\s+worst drop .*, (\S+) mV \(\S+\) at {arguments.scale:.2f} times$", re.M)
    summary = {net: float(value) for net, value in pattern.findall(report)}

    # Judge each rail from its per-node voltages
    for rail, volts in RAILS.items():
        path = folder / f"{rail}.voltage.csv"
        try:
            with open(path) as handle:
                reader = csv.reader(handle)
                if next(reader) != HEADER:
                    raise ValueError(f"{path}: unexpected header")
                rows = [(float(row[3]), float(row[4]), float(row[5])) for row in reader]
        except (OSError, ValueError, IndexError, StopIteration) as error:
            problems.append(f"{rail}: {error}")
            continue
        if not rows or rail not in summary:
            problems.append(f"{rail}: no nodes or no summary line")
            continue
        table = numpy.array(rows)
        drops = (volts - table[:, 2] if volts > 0 else table[:, 2]) * arguments.scale
        worst = int(drops.argmax())
        percent = drops[worst] / SUPPLY * 100
        say(f"{rail}: {len(rows)} nodes, worst drop {drops[worst] * 1e3:.2f} mV ({percent:.2f}%) at "
            f"{arguments.scale:.2f} times, at ({table[worst, 0]:.1f}, {table[worst, 1]:.1f}) um, "
            f"limit {arguments.limit_pct:.1f}%")
        if abs(drops[worst] * 1e3 - summary[rail]) > 0.05:
            problems.append(f"{rail}: nodes give {drops[worst] * 1e3:.2f} mV, the report {summary[rail]:.2f} mV")
        if percent > arguments.limit_pct:
            problems.append(f"{rail}: drop {percent:.2f}% is over {arguments.limit_pct:.1f}%")
        picture = folder / f"{rail}.png"
        draw_map(picture, rail, table[:, :2], drops, die, bumps[rail], arguments.scale)
        say(f"{rail}: map written to {picture}")

    for problem in problems:
        say(f"FAIL: {problem}")
    say(f"{'FAILED' if problems else 'passed'}: {len(problems)} problems over {len(RAILS)} rails")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
