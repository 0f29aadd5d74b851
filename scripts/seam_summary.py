#!/usr/bin/env python3
# Ring seam summary

import argparse
import math
import re
import sys
from pathlib import Path

SEAMS = ("0-1", "1-2", "2-3")
ROW = re.compile(r"seam (\d-\d) (\w+) (\w+) ([+-]\d+(?:\.\d+)?) (-?\d+\.\d+) (-?\d+\.\d+) (\d+) (\S+) (\S+)")
# Slacks are written to 0.01 ps, so a shifted slack may differ from its prediction by that much
ROUNDING = 0.011


class SeamError(Exception):
    pass


def say(text):
    print(f"seam_summary: {text}", flush=True)


def skew_text(skew):
    return f"{skew:+g}"


def read_report(path, mode, corner, skews):
    """Return {(seam, skew): (setup, hold, inputs)} and the least ring input delay of one session's report."""
    if not path.is_file():
        raise SeamError(f"{path}: no report")
    rows = {}
    least = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        if ended:
            raise SeamError(f"{path}:{number}: line after the end: {line}")
        if line == "end":
            ended = True
            continue
        match = re.fullmatch(r"least_input_delay (-?\d+(?:\.\d+)?)", line)
        if match:
            least = float(match.group(1))
            continue
        match = ROW.fullmatch(line)
        if not match:
            raise SeamError(f"{path}:{number}: unread line: {line}")
        seam, row_mode, row_corner, skew, setup, hold, inputs = match.groups()[:7]
        if (row_mode, row_corner) != (mode, corner):
            raise SeamError(f"{path}:{number}: {row_mode} {row_corner} in the report of {mode} {corner}")
        key = (seam, float(skew))
        if key in rows:
            raise SeamError(f"{path}:{number}: seam {seam} at skew {skew} ps twice")
        rows[key] = (float(setup), float(hold), int(inputs))
    if not ended:
        raise SeamError(f"{path}: no end line, the session stopped early")
    if least is None:
        raise SeamError(f"{path}: no least input delay of the ring inputs")
    for seam in SEAMS:
        for skew in skews:
            if (seam, skew) not in rows:
                raise SeamError(f"{path}: no slack of seam {seam} at skew {skew_text(skew)} ps")
    counts = {inputs for _, _, inputs in rows.values()}
    if len(counts) != 1 or 0 in counts:
        raise SeamError(f"{path}: the seams time different numbers of ring inputs: {sorted(counts)}")
    return rows, least


def read_all(folder, modes, corners, skews):
    """Return {(mode, corner, seam, skew): (setup, hold, inputs)} and {(mode, corner): least input delay}."""
    slacks = {}
    least = {}
    for mode in modes:
        for corner in corners:
            rows, least[(mode, corner)] = read_report(folder / f"{mode}_{corner}.txt", mode, corner, skews)
            for (seam, skew), values in rows.items():
                slacks[(mode, corner, seam, skew)] = values
    return slacks, least


def tolerance(slacks):
    """Return the largest skew tolerated later and earlier, in ps to 0.1 ps below, from the slacks at zero skew.

    The skew moves only the capture clock's arrival at the next engine, so a later clock takes hold slack ps for ps
    and gives it to setup, and an earlier one does the reverse.
    """
    zero = {key: values for key, values in slacks.items() if key[3] == 0}
    setup = min(values[0] for values in zero.values())
    hold = min(values[1] for values in zero.values())
    floor = lambda value: math.floor((value - 0.005) * 10) / 10
    later = floor(hold) if setup >= 0 else None
    earlier = floor(setup) if hold >= 0 else None
    return later, earlier, setup, hold


def worst_of(slacks, index, skew, modes, corners):
    """Return the worst slack at a skew and its key, the first seam, mode and corner of a tie."""
    rows = [key for key in slacks if key[3] == skew]
    key = min(rows, key=lambda key: (slacks[key][index], key[2], modes.index(key[0]), corners.index(key[1])))
    return slacks[key][index], key


def write_tolerance(arguments):
    folder = Path(arguments.dir)
    skews = (-arguments.skew, 0.0, arguments.skew)
    slacks, _ = read_all(folder / "sweep", arguments.modes, arguments.corners, skews)
    later, earlier, setup, hold = tolerance(slacks)
    lines = [f"later {later if later is not None else 'none'}", f"earlier {earlier if earlier is not None else 'none'}"]
    (folder / "tolerance.txt").write_text("\n".join(lines) + "\n")
    say(f"worst slack at zero skew: setup {setup:.2f} ps, hold {hold:.2f} ps")
    say(f"tolerated skew from the zero-skew slacks: {later} ps later, {earlier} ps earlier")
    (folder / "confirm_skews.txt").write_text(" ".join(f"{value:g}" for value in confirm_skews(later, earlier)) + "\n")
    return 0


def confirm_skews(later, earlier):
    """Return the skews of the confirming run, leaving out a direction in which no skew is tolerated."""
    skews = []
    if later is not None and later > 0:
        skews.append(later)
    if earlier is not None and earlier > 0:
        skews.append(-earlier)
    return skews


def read_tolerance(path):
    if not path.is_file():
        raise SeamError(f"{path}: no tolerance")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(later|earlier) (none|-?\d+(?:\.\d+)?)", line)
        if not match:
            raise SeamError(f"{path}:{number}: unread line: {line}")
        values[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
    if set(values) != {"later", "earlier"}:
        raise SeamError(f"{path}: no later and earlier tolerance")
    return values["later"], values["earlier"]


def summarize(arguments):
    folder = Path(arguments.dir)
    skew = arguments.skew
    skews = (-skew, 0.0, skew)
    slacks, least = read_all(folder / "sweep", arguments.modes, arguments.corners, skews)
    later, earlier = read_tolerance(folder / "tolerance.txt")
    failures = []

    # Check the sweep against the zero-skew slacks shifted by the skew
    for (mode, corner, seam, row_skew), (setup, hold, _) in slacks.items():
        zero_setup, zero_hold, _ = slacks[(mode, corner, seam, 0.0)]
        if abs(setup - (zero_setup + row_skew)) > ROUNDING or abs(hold - (zero_hold - row_skew)) > ROUNDING:
            failures.append(f"seam {seam} {mode} {corner} at skew {skew_text(row_skew)} ps: slacks {setup:.2f} and "
                            f"{hold:.2f} ps do not follow the skew from {zero_setup:.2f} and {zero_hold:.2f} ps")

    # Check every slack of the sweep
    for (mode, corner, seam, row_skew), (setup, hold, _) in sorted(slacks.items()):
        for check, value in (("setup", setup), ("hold", hold)):
            if value < 0:
                failures.append(f"seam {seam} {mode} {corner}: {check} slack {value:.2f} ps at skew "
                                f"{skew_text(row_skew)} ps")

    # Confirm the tolerated skew by the run at it
    confirming = confirm_skews(later, earlier)
    confirmed = {}
    if confirming:
        confirmed, _ = read_all(folder / "confirm", arguments.modes, arguments.corners, confirming)
        for (mode, corner, seam, row_skew), (setup, hold, _) in sorted(confirmed.items()):
            if setup < 0 or hold < 0:
                failures.append(f"seam {seam} {mode} {corner}: slack {min(setup, hold):.2f} ps at the tolerated skew "
                                f"{skew_text(row_skew)} ps")
    for name, value in (("later", later), ("earlier", earlier)):
        if value is None or value < arguments.required:
            shown = "none" if value is None or value < 0 else f"{value:g} ps"
            failures.append(f"the seam tolerates {shown} of skew {name}, under the {arguments.required:g} ps required")

    # Write the table
    inputs = {values[2] for values in slacks.values()}
    lines = ["seam  mode  corner  skew_ps  setup_ps  hold_ps"]
    for (mode, corner, seam, row_skew), (setup, hold, _) in sorted(
            list(slacks.items()) + list(confirmed.items()),
            key=lambda item: (item[0][2], arguments.modes.index(item[0][0]), arguments.corners.index(item[0][1]),
                              item[0][3])):
        lines.append(f"{seam}  {mode}  {corner}  {skew_text(row_skew)}  {setup:.2f}  {hold:.2f}")
    (folder / "table.txt").write_text("\n".join(lines) + "\n")

    # Write the summary
    summary = [f"ring seams of a row of four engines, {' or '.join(str(count) for count in sorted(inputs))} ring "
               f"inputs timed at each seam",
               "least ring input delay of the hand-off constraints: " +
               ", ".join(f"{mode} {corner} {value:g} ps" for (mode, corner), value in sorted(least.items()))]
    for row_skew in skews:
        setup, setup_key = worst_of(slacks, 0, row_skew, arguments.modes, arguments.corners)
        hold, hold_key = worst_of(slacks, 1, row_skew, arguments.modes, arguments.corners)
        summary.append(f"skew {skew_text(row_skew)} ps: worst setup slack {setup:.2f} ps (seam {setup_key[2]} "
                       f"{setup_key[0]} {setup_key[1]}), worst hold slack {hold:.2f} ps (seam {hold_key[2]} "
                       f"{hold_key[0]} {hold_key[1]})")
    summary.append(f"tolerated skew: {later if later is not None else 'none'} ps later, "
                   f"{earlier if earlier is not None else 'none'} ps earlier, from the slacks at zero skew")
    for row_skew in confirming:
        setup, _ = worst_of(confirmed, 0, row_skew, arguments.modes, arguments.corners)
        hold, _ = worst_of(confirmed, 1, row_skew, arguments.modes, arguments.corners)
        summary.append(f"confirmed at skew {skew_text(row_skew)} ps: worst setup slack {setup:.2f} ps, "
                       f"worst hold slack {hold:.2f} ps")
    summary += [f"FAIL {failure}" for failure in failures]
    summary.append("seam: FAILED" if failures else "seam: passed")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        say(line)
    say(f"table written to {folder / 'table.txt'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("tolerance", "summary"))
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--skew", type=float, required=True, help="neighbour skew timed either way, in ps")
    parser.add_argument("--required", type=float, default=15, help="skew that the seam must tolerate, in ps")
    arguments = parser.parse_args()
    try:
        return write_tolerance(arguments) if arguments.step == "tolerance" else summarize(arguments)
    except SeamError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
