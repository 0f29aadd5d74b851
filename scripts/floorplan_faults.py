#!/usr/bin/env python3
# Planted faults for the floorplan check

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")


def say(text):
    print(f"floorplan_faults: {text}", flush=True)


def section_span(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    return start.end(), text.index(f"\nEND {name}", start.end())


def rotate_macro(text):
    match = re.search(r"^(    - (\S+) fakeram_256x128 .*\) )(N|FN) ;$", text, re.M)
    flipped = "FS" if match.group(3) == "N" else "S"
    changed = text[:match.start()] + match.group(1) + flipped + " ;" + text[match.end():]
    return changed, f"{match.group(2)} turned from {match.group(3)} to {flipped}"


def move_pin(text):
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    match = re.search(r"(    - pix_tvalid .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )(\w+)", text, re.S)
    changed = text[:match.start()] + match.group(1) + f"{match.group(2)} {int(die.group(2)) + 42}" \
        + match.group(4) + "N" + text[match.end():]
    return changed, f"pix_tvalid moved from the north edge to the south edge at x {int(match.group(2)) / 1000:.3f} um"


def move_into_band(text):
    band = re.search(r"- ao_band \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in band.groups())
    row = re.search(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    site = int(row.group(4))
    x = int(row.group(1)) + ((x0 + x1) // 2 - int(row.group(1))) // site * site
    y = int(row.group(2)) + 20 * 270
    start, end = section_span(text, "COMPONENTS")
    match = re.compile(r"^(    - (u_core/\S+) (?:NAND2|NOR2|INV)\S+ .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.M) \
        .search(text, start, end)
    changed = text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(5) + "N" + text[match.end():]
    return changed, f"{match.group(2)} moved into the band at ({x / 1000:.3f}, {y / 1000:.3f}) um"


def break_chain(text):
    start, end = section_span(text, "NETS")
    matches = list(re.compile(r" \( (u_core/u_back_end\S+) SI \)").finditer(text, start, end))
    match = matches[len(matches) // 2]
    changed = text[:match.start()] + text[match.end():]
    return changed, f"the scan input of {match.group(1)} disconnected"


def enter_halo(text):
    macro = re.search(r"^    - (\S+) fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    x = int(macro.group(2)) + 16720 + 540
    y = int(macro.group(3)) + 20 * 270
    start, end = section_span(text, "COMPONENTS")
    match = re.compile(r"^(    - (u_core/\S+) (?:NAND2|NOR2|INV)\S+ .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.M) \
        .search(text, start, end)
    changed = text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(5) + "N" + text[match.end():]
    return changed, f"{match.group(2)} moved to 0.54 um east of {macro.group(1)}"


def switch_reset_buffer(text):
    start, end = section_span(text, "NETS")
    net = re.compile(r"^    - \S+ \( PIN eng_rst_n \) \( (\S+) \S+ \)", re.M).search(text, start, end)
    name = net.group(1)
    start, end = section_span(text, "COMPONENTS")
    match = re.compile(rf"^(    - {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )(\w+)", re.M) \
        .search(text, start, end)
    y = int(match.group(3)) - 40 * 270
    changed = text[:match.start()] + match.group(1) + f"{match.group(2)} {y}" + match.group(4) + "N" \
        + text[match.end():]
    start, end = section_span(changed, "GROUPS")
    member = re.compile(rf"\s{re.escape(name)}(?=\s)").search(changed, start, end)
    changed = changed[:member.start()] + changed[member.end():]
    return changed, f"{name}, the first buffer of eng_rst_n, moved out of its group to y {y / 1000:.3f} um"


def widen_die(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    x1_wide = x0 + round(1.01 * (x1 - x0))
    changed = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1_wide} {y1} )" + text[die.end():]
    return changed, f"die widened by 1% to {(x1_wide - x0) / 1000:.3f} um"


def fill_with_taps(text):
    start, end = section_span(text, "COMPONENTS")
    pattern = re.compile(r"^(    - \S+ )FILLER_ASAP7_75t_R( )", re.M)
    fillers = list(pattern.finditer(text, start, end))
    if not fillers:
        raise ValueError("no FILLER_ASAP7_75t_R in the DEF")
    chosen = fillers[::3]
    parts = []
    last = 0
    for match in chosen:
        parts += [text[last:match.start()], match.group(1), "TAPCELL_ASAP7_75t_R", match.group(2)]
        last = match.end()
    return "".join(parts) + text[last:], f"{len(chosen)} of {len(fillers)} two-site fillers turned into taps"


# Faults by stage: name, planting function, rule that must catch it
FAULTS = [
    ("rotated_macro", rotate_macro, "macro orientation"),
    ("pin_on_wrong_side", move_pin, "pin sides"),
    ("core_cell_in_band", move_into_band, "always-on band"),
    ("broken_chain", break_chain, "scan chains"),
    ("cell_in_halo", enter_halo, "keep-outs"),
    ("switched_reset_buffer", switch_reset_buffer, "always-on inputs"),
    ("wide_die", widen_die, "outline"),
]
FINAL_FAULTS = [("fillers_as_taps", fill_with_taps, "utilization")]


def run_check(def_file, arguments, folder, name):
    summary = folder / f"{name}.json"
    log = folder / f"{name}.log"
    with open(log, "w") as handle:
        command = [sys.executable, str(CHECK), "--def", str(def_file), "--platform", arguments.platform,
                   "--limits", arguments.limits, "--stage", arguments.stage, "--json", str(summary)]
        if arguments.flow_part:
            command += ["--flow-part", arguments.flow_part]
        if arguments.aspect is not None:
            command += ["--aspect", str(arguments.aspect)]
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if not summary.exists():
        return result.returncode, None, log
    return result.returncode, json.loads(summary.read_text()), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--flow-part")
    parser.add_argument("--aspect", type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    say(f"checking the clean copy {arguments.def_file}")
    _, clean, log = run_check(arguments.def_file, arguments, folder, "clean")
    if clean is None:
        say(f"the check did not run on the clean copy, see {log}")
        return 1
    clean_passed = {rule["rule"] for rule in clean["rules"] if rule["passed"]}
    text = Path(arguments.def_file).read_text()

    faults = FAULTS + (FINAL_FAULTS if arguments.stage == "final" else [])
    caught = 0
    for name, plant, expected in faults:
        try:
            changed, change = plant(text)
        except (AttributeError, IndexError, ValueError) as error:
            say(f"{name}: could not plant the fault ({error})")
            continue
        bad = folder / f"{name}.def"
        bad.write_text(changed)
        say(f"{name}: {change}")
        status, summary, log = run_check(bad, arguments, folder, name)
        if summary is None:
            say(f"{name}: the check did not run, see {log}")
            continue
        failed = [rule for rule in summary["rules"] if not rule["passed"]]
        names = [rule["rule"] for rule in failed]
        if expected not in clean_passed:
            say(f"{name}: rule '{expected}' already fails on the clean copy, so the fault proves nothing")
        elif status == 0 or expected not in names:
            say(f"{name}: MISSED, rule '{expected}' passed (failing rules: {', '.join(names) or 'none'})")
        else:
            rule = failed[names.index(expected)]
            say(f"{name}: caught by '{expected}': {rule['problems'][0]}")
            others = [other for other in names if other != expected]
            if others:
                say(f"{name}: also failed {', '.join(others)}")
            caught += 1
        bad.unlink()

    say(f"{caught} of {len(faults)} faults caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
