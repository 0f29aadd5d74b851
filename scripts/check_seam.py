#!/usr/bin/env python3
# Seam check of two abutted layouts

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

DRAWN = 0
RING = re.compile(r"ring_(in|out)_\w+\[\d+\]")


class CheckError(Exception):
    pass


def say(text):
    print(f"seam: {text}", flush=True)


def layer_map(lyt):
    """Return {name: (layer, datatype)} from the layer map of the kit's KLayout technology."""
    text = Path(lyt).read_text()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}
    if "DIEAREA" not in found:
        raise CheckError(f"{lyt}: no DIEAREA in the layer map")
    return found


def least_spacing(tech_lef):
    """Return {layer: least spacing in um} from each layer's SPACING and SPACINGTABLE."""
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", Path(tech_lef).read_text(), re.M | re.S):
        body = re.sub(r'"[^"]*"', "", re.sub(r"#[^\n]*", "", body))
        values = [float(value) for value in re.findall(r"(?:^|;)\s*SPACING\s+([\d.]+)", body)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+WIDTH\s+[\d.]+\s+([\d.]+)", body)
        if table:
            values.append(float(table.group(1)))
        if values:
            found[name] = min(values)
    if not found:
        raise CheckError(f"{tech_lef}: no layer with a spacing")
    return found


def read_block(gds, names):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds}: {len(tops)} top cells, not one")
    top = tops[0]
    outline = layout.find_layer(*names["DIEAREA"])
    if outline is None:
        raise CheckError(f"{gds}: no die area on {names['DIEAREA'][0]}/{names['DIEAREA'][1]}")
    die = db.Region(top.begin_shapes_rec(outline)).bbox()
    if die.empty() or die.left != 0 or die.bottom != 0:
        raise CheckError(f"{gds}: the die area does not start at the origin")
    return layout, top, die


def edge_clearance(layout, top, die, names, spacing):
    """Find drawn shapes nearer the west or east edge than half their layer's least spacing, ring pins aside."""
    level_names = {value: name for name, value in names.items()}
    ignored = {names["DIEAREA"], names.get("BOUNDARY")}
    dbu = layout.dbu
    problems = []
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN or (info.layer, info.datatype) in ignored:
            continue
        name = level_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        clear = max(1, -(-round(spacing[name] / dbu) // 2)) if name in spacing else 1
        near = db.Region()
        for strip in (db.Box(0, die.bottom, clear, die.top), db.Box(die.right - clear, die.bottom, die.right, die.top)):
            near += db.Region(top.begin_shapes_rec_touching(index, strip)) & db.Region(strip)
        checked += 1
        if near.is_empty():
            continue
        pins = ring_pins(layout, top, names.get(f"{name}.PIN"), names.get(f"{name}.LABEL"))
        left = (near - pins).merged()
        for polygon in left.each():
            problems.append(f"{name} shape at {polygon.bbox().to_dtype(dbu)} is within {clear * dbu:g} um of the "
                            f"west or east edge")
    say(f"edge clearance: {checked} drawn layers, {len(problems)} shapes too near the west or east edge")
    return problems


def ring_pins(layout, top, pin_level, label_level):
    """Return the pin shapes of one layer that carry a ring pin's label."""
    pin = pin_level and layout.find_layer(*pin_level)
    points = []
    for index in {layout.find_layer(*level) for level in (pin_level, label_level) if level} - {None}:
        for shape in top.shapes(index).each():
            if shape.is_text() and RING.fullmatch(shape.text.string):
                points.append(db.Box(shape.text.x - 1, shape.text.y - 1, shape.text.x + 1, shape.text.y + 1))
    if pin is None or not points:
        return db.Region()
    marks = db.Region()
    marks.insert(points)
    return db.Region(top.begin_shapes_rec(pin)).interacting(marks)


def write_windows(layout, top, die, margin, height, pieces, out):
    """Write the seam window of two abutted copies and the same areas of one copy, cut into pieces at the same heights.

    The pieces are of equal height, at most the given one, and only the lowest ones are written when pieces is set.

    The deck runs on each piece alone. Cutting every window at the same heights gives each piece of the seam window
    the same cut edges as its pieces of one copy, so the markers that the cuts cause are alike on both sides. Each
    piece is flattened, because the deck's deep mode marks the cut edges of a clipped hierarchy differently in the
    seam window and in one copy.
    """
    seam = layout.create_cell(f"{top.name}_seam")
    seam.insert(db.CellInstArray(top.cell_index(), db.Trans(0, 0)))
    seam.insert(db.CellInstArray(top.cell_index(), db.Trans(die.right, 0)))
    windows = {
        "seam": (seam, die.right - margin, die.right + margin),
        "east": (top, die.right - margin, die.right),
        "west": (top, 0, margin),
    }
    total = -(-die.height() // height)
    heights = [die.bottom + die.height() * piece // total for piece in range(total + 1)]
    count = min(total, pieces) if pieces else total
    files = []
    for name, (cell, left, right) in windows.items():
        for piece in range(count):
            box = db.Box(left, heights[piece], right, heights[piece + 1])
            clipped = layout.cell(layout.clip(cell.cell_index(), box))
            clipped.name = f"{top.name}_{name}_{piece}"
            clipped.flatten(True)
            options = db.SaveLayoutOptions()
            options.select_cell(clipped.cell_index())
            path = out / f"{name}_{piece}.gds"
            layout.write(str(path), options)
            files.append((name, path))
        say(f"window {name}: x {left * layout.dbu:g} to {right * layout.dbu:g} um in {count} of {total} pieces of "
            f"{(heights[1] - heights[0]) * layout.dbu:g} um")
    return files


def deck_copy(deck, threads, out):
    """Write the kit's deck with its thread count replaced, for this run only."""
    text = ElementTree.parse(deck).findtext("text")
    if not text:
        raise CheckError(f"{deck}: no deck text")
    text, count = re.subn(r"^threads\(\d+\)", f"threads({threads})", text, flags=re.M)
    if count != 1:
        raise CheckError(f"{deck}: {count} thread settings, not one")
    path = out / "deck.drc"
    path.write_text(text)
    return path


def run_deck(klayout, deck, gds, dbu):
    report = gds.with_suffix(".lyrdb")
    log = gds.with_suffix(".log")
    report.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run([klayout, "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        raise CheckError(f"the deck failed on {gds} (exit {status}); see {log}")
    say(f"deck on {gds.name}: {time.time() - start:.0f} s")
    return read_markers(report, dbu)


def named(category):
    """Take a rule's name from its description where the deck leaves the name blank."""
    return category.name().strip() or category.description.split(" :")[0].strip()


def read_markers(path, dbu):
    """Return ({rule}, {(rule, box in database units)}) from a report database, each marker placed in the top cell.

    In deep mode the deck reports a marker inside the cell where it lies, with references that place that cell in
    the top, so a marker of a cell placed twice counts twice.
    """
    database = rdb.ReportDatabase("")
    database.load(str(path))
    names = {category.rdb_id(): named(category) for category in database.each_category()}
    rules = set(names.values())
    if not rules:
        raise CheckError(f"{path}: no rule ran")
    places = {}

    def placements(cell_id, depth=0):
        if cell_id not in places:
            references = list(database.cell_by_id(cell_id).each_reference())
            if depth > 50:
                raise CheckError(f"{path}: cell references run in a loop")
            places[cell_id] = [upper * reference.trans for reference in references
                               for upper in placements(reference.parent_cell_id, depth + 1)] or [db.DCplxTrans()]
        return places[cell_id]

    markers = set()
    for item in database.each_item():
        rule = names[item.category_id()]
        box = db.DBox()
        for value in item.each_value():
            for kind in ("box", "edge_pair", "polygon", "edge", "path"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
        if box.empty():
            raise CheckError(f"{path}: a marker of {rule} has no shape")
        for place in placements(item.cell_id()):
            placed = box.transformed(place)
            markers.add((rule, tuple(round(value / dbu) for value in (placed.left, placed.bottom, placed.right, placed.top))))
    return rules, markers


def compare(results, width):
    """Split the seam window's markers into those that one copy shows in the same place and new ones."""
    rules = {name: set() for name in ("seam", "east", "west")}
    found = {name: set() for name in ("seam", "east", "west")}
    for name, (ran, markers) in results:
        if rules[name] and ran != rules[name]:
            raise CheckError(f"the deck ran other rules on two pieces of the {name} window")
        rules[name] = ran
        found[name] |= markers
    if not rules["seam"] or rules["seam"] != rules["east"] or rules["seam"] != rules["west"]:
        raise CheckError("the deck ran other rules on the seam window than on one copy")
    rules = rules["seam"]
    seam = found["seam"]
    alone = found["east"] | {(rule, (x0 + width, y0, x1 + width, y1)) for rule, (x0, y0, x1, y1) in found["west"]}
    new = sorted(seam - alone)
    counts = {}
    for rule, _ in seam:
        counts.setdefault(rule, [0, 0, 0])[0] += 1
    for rule, _ in alone:
        counts.setdefault(rule, [0, 0, 0])[1] += 1
    for rule, _ in new:
        counts[rule][2] += 1
    say(f"{len(rules)} rules ran; markers by rule (seam window, one copy in the same area, new at the seam):")
    for rule, (both, one, extra) in sorted(counts.items()):
        say(f"  {rule}: {both} {one} {extra}")
    return new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="um either side of the seam")
    parser.add_argument("--piece", type=float, default=20.0, help="um of height of each piece of a window")
    parser.add_argument("--pieces", type=int, default=0, help="check only this many pieces from the south edge")
    parser.add_argument("--threads", type=int, default=4, help="pieces checked at once, one thread each")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in [*out.glob("*.gds"), *out.glob("*.lyrdb"), *out.glob("*.log")]:
        stale.unlink()
    start = time.time()
    try:
        for path in (arguments.gds, arguments.tech, arguments.lyt, arguments.deck):
            if not Path(path).is_file():
                raise CheckError(f"{path}: no such file")
        names = layer_map(arguments.lyt)
        spacing = least_spacing(arguments.tech)
        layout, top, die = read_block(arguments.gds, names)
        say(f"{arguments.gds}: {top.name}, die {die.to_dtype(layout.dbu)}")

        # Check the west and east edges of the block itself
        problems = edge_clearance(layout, top, die, names, spacing)
        for problem in problems[:20]:
            say(f"FAIL {problem}")

        # Run the deck on the seam window and on one copy's edge windows, piece by piece
        margin = round(arguments.margin / layout.dbu)
        files = write_windows(layout, top, die, margin, round(arguments.piece / layout.dbu), arguments.pieces, out)
        deck = deck_copy(arguments.deck, 1, out)
        with ThreadPoolExecutor(arguments.threads) as pool:
            runs = [(name, pool.submit(run_deck, arguments.klayout, deck, path, layout.dbu)) for name, path in files]
            results = [(name, run.result()) for name, run in runs]
        new = compare(results, die.width())
        shown = [(rule, " ".join(f"{value * layout.dbu:g}" for value in box)) for rule, box in new]
        for rule, box in shown[:20]:
            say(f"FAIL {rule} at ({box}) is new at the seam")
        (out / "new_markers.txt").write_text("".join(f"{rule} {box}\n" for rule, box in shown))
    except (CheckError, OSError, RuntimeError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{time.time() - start:.0f} s in all")
    if problems or new:
        say(f"FAIL: {len(problems)} shapes too near the west or east edge, {len(new)} markers new at the seam")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
