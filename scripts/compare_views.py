#!/usr/bin/env python3
# Hand-off views against another release

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')


class ViewError(Exception):
    pass


def say(text):
    print(f"compare_views: {text}", flush=True)


def read_bytes(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path}: missing or empty")
    return path.read_bytes()


def compare_abstract(arguments):
    new = read_bytes(arguments.lef)
    reference = read_bytes(arguments.reference)
    if new == reference:
        say(f"{arguments.lef} is byte for byte {arguments.reference} ({len(new)} bytes)")
        return
    new_lines = new.decode(errors="replace").splitlines()
    old_lines = reference.decode(errors="replace").splitlines()
    number = next((index for index, (a, b) in enumerate(zip(new_lines, old_lines)) if a != b),
                  min(len(new_lines), len(old_lines)))
    new_line = new_lines[number] if number < len(new_lines) else "(end of file)"
    old_line = old_lines[number] if number < len(old_lines) else "(end of file)"
    raise ViewError(f"{arguments.lef} differs from {arguments.reference} from line {number + 1} on: "
                    f"'{new_line.strip()}' against '{old_line.strip()}'")


def read_pins(path):
    """Return {pin: text of its group, spaces squeezed} of a Liberty file."""
    lines = read_bytes(path).decode(errors="replace").splitlines()
    pins = {}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        body = []
        for index in range(index, len(lines)):
            depth += lines[index].count("{") - lines[index].count("}")
            body.append(" ".join(lines[index].split()))
            if depth == 0:
                break
        else:
            raise ViewError(f"{path}: pin {match.group(1)} is not closed")
        if match.group(1) in pins:
            raise ViewError(f"{path}: pin {match.group(1)} appears twice")
        pins[match.group(1)] = "\n".join(body)
        index += 1
    if not pins:
        raise ViewError(f"{path}: no pin groups")
    return pins


def arcs(text):
    """Return the (related pin, timing type) pairs of a pin's timing groups."""
    return set(re.findall(r'related_pin : "([^"]+)";\ntiming_type : (\w+);', text))


def compare_models(arguments):
    required = {"input": {("fab_clk", "setup_rising"), ("fab_clk", "hold_rising")},
                "output": {("fab_clk", "rising_edge")}}
    failures = []
    for name in arguments.models:
        new_path = Path(arguments.dir) / name
        old_path = Path(arguments.reference_dir) / name
        new = read_pins(new_path)
        old = read_pins(old_path)
        if new.keys() != old.keys():
            differing = sorted(new.keys() ^ old.keys())
            failures.append(f"{name}: pins differ from release {arguments.reference_name}: {' '.join(differing[:5])}")
            continue
        changed = sorted(pin for pin in new if new[pin] != old[pin])
        others = [pin for pin in changed if pin not in arguments.changed]
        say(f"{name}: {len(changed)} of {len(new)} pins differ from release {arguments.reference_name}"
            + (f", besides the new arcs: {' '.join(others[:8])}{' ...' if len(others) > 8 else ''}" if others else ""))

        # Require the new arcs on the pins that the change reaches
        for pin in arguments.changed:
            if pin not in new:
                failures.append(f"{name}: no pin {pin}")
                continue
            way = "input" if "direction : input;" in new[pin] else "output"
            missing = required[way] - arcs(new[pin])
            if missing:
                failures.append(f"{name}: {pin} has no {', '.join(sorted(kind for _, kind in missing))} arc to fab_clk")
            if pin not in changed:
                failures.append(f"{name}: {pin} is the same as in release {arguments.reference_name}")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        raise ViewError(f"{len(failures)} faults in {len(arguments.models)} models")
    say(f"{len(arguments.models)} models written again, {' and '.join(arguments.changed)} changed in each")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    abstract = modes.add_parser("abstract", help="the abstract must equal the reference byte for byte")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--reference", required=True)
    models = modes.add_parser("models", help="the timing models must differ on the named pins")
    models.add_argument("--dir", required=True)
    models.add_argument("--reference-dir", required=True)
    models.add_argument("--reference-name", default="1.1")
    models.add_argument("--models", nargs="+", required=True, help="file names, the same in both folders")
    models.add_argument("--changed", nargs="+", required=True, help="pins whose arcs the change reaches")
    arguments = parser.parse_args()
    try:
        if arguments.mode == "abstract":
            compare_abstract(arguments)
        else:
            compare_models(arguments)
    except (ViewError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
