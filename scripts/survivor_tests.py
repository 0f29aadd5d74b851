#!/usr/bin/env python3
# Mutant survivors planted in copies of the RTL, each against the test that must catch it

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from survivor_pins import SURVIVORS

TIMEOUT_S = 900

# Tests by name: the command, with {rtl}, {files} and {out} filled in, and the line that must appear when it fails
TESTS = {
    "front-unit": ("RTL_DIR={rtl} BUILD_DIR={out}/front bash tb/unit/run_front_end.sh",
                   r"\d+ gate edges while the unit was idle"),
    "back-unit": ("RTL_DIR={rtl} BUILD_DIR={out}/back bash tb/unit/run_back_end.sh",
                  r"\d+ gate edges while the unit was idle"),
    "ports": ("make --no-print-directory signoff-ports SIGNOFF_FILELIST={files} SIGNOFF_OUT={out}",
              r"the root gate never closed"),
    "codes": ("make --no-print-directory signoff-codes SIGNOFF_FILELIST={files} SIGNOFF_OUT={out}",
              r"code lengths of the red alphabet"),
    "front-port": ("RTL_DIR={rtl} BUILD_DIR={out}/front bash tb/unit/run_front_end.sh",
                   r"pix_tready rose without port_request in the cycle before"),
    "back-port": ("RTL_DIR={rtl} BUILD_DIR={out}/back bash tb/unit/run_back_end.sh",
                  r"tok_tvalid rose without port_request in the cycle before"),
}

# Survivors that a test catches
CAUGHT = {
    "0": "back-unit",
    "12": "ports",
    "90": "codes",
    "100": "front-unit",
    "109": "ports",
    "s2-24": "front-unit",
    "s2-109": "front-unit",
}

# Faults that show the port request checks of the unit benches working
FAULTS = {
    "ready-next": ("pix_tready's next-cycle request left out in the match pass", "front-port", [
        ("rtl/front/pixel_input.sv", "assign ready_next = accept_active;",
         "assign ready_next = accept_active && !accept_match;", 1),
    ]),
    "valid-next": ("tok_tvalid's next-cycle request without the new token", "back-port", [
        ("rtl/back/token_output.sv", "assign valid_next = skid_valid || in_valid;",
         "assign valid_next = skid_valid;", 1),
    ]),
}


def say(text):
    print(f"survivor_tests: {text}", flush=True)


class PlantError(Exception):
    pass


def plant(name, edits, file_list, out):
    """Copy rtl/ with the edits applied, and write a file list that names the copy."""
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree("rtl", copy)
    for path, old, new, count in edits:
        target = copy / Path(path).relative_to("rtl")
        text = target.read_text()
        found = text.count(old)
        if found != count:
            raise PlantError(f"{name}: {path} holds {found} places for the edit, expected {count}")
        target.write_text(text.replace(old, new))
    lines = []
    for line in Path(file_list).read_text().splitlines():
        entry = line.strip()
        if entry.startswith("rtl/"):
            entry = str(copy / Path(entry).relative_to("rtl"))
        lines.append(entry)
    listing = out / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return copy, listing


def must_fail(name, test, copy, listing, out):
    """Run a test on a planted copy, which must fail with the test's own line."""
    command, pattern = TESTS[test]
    command = command.format(rtl=copy, files=listing, out=out)
    log = out / "run.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, env={**os.environ, "MAKEFLAGS": ""}).returncode
    except subprocess.TimeoutExpired:
        raise PlantError(f"{name}: {test} had no end after {TIMEOUT_S} s ({log})")
    text = log.read_text()
    seconds = time.time() - start
    if status == 0:
        raise PlantError(f"{name}: {test} passed on the planted copy ({log})")
    found = re.search(pattern, text)
    if not found:
        tail = "\n".join(text.splitlines()[-5:])
        raise PlantError(f"{name}: {test} failed for another reason (exit {status}), see {log}\n{tail}")
    line = next(line for line in text.splitlines() if found.group(0) in line)
    say(f"{name}: {test} failed as it must in {seconds:.0f} s: {line.strip()}")
    return seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--filelist", required=True, help="RTL file list of the release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", help="survivors or faults to plant")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    plants = {name: (SURVIVORS[name][0], test, SURVIVORS[name][1]) for name, test in CAUGHT.items()}
    plants.update(FAULTS)
    rows = []
    failures = []
    for name, (change, test, edits) in plants.items():
        if arguments.only and name not in arguments.only:
            continue
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        say(f"{name}: {change}, planted for {test}")
        try:
            copy, listing = plant(name, edits, arguments.filelist, folder)
            seconds = must_fail(name, test, copy, listing, folder)
            rows.append((name, change, test, f"{seconds:.0f}"))
        except (PlantError, OSError) as error:
            say(f"FAIL: {error}")
            failures.append(name)
    for name, change, test, seconds in rows:
        print(f"  {name:<11} {test:<11} {seconds:>4} s  {change}")
    if failures:
        say(f"FAIL: not caught as required: {' '.join(failures)}")
        return 1
    say(f"PASS, {len(rows)} planted copies caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
