#!/usr/bin/env python3
# Timer correlation tables

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODES = ("func", "off", "shift", "bist")
CHECKS = (("setup", "slow"), ("hold", "fast"))
LAYOUT_VARIANTS = ("views", "together", "signoff_rc", "signoff_sdc")
VARIANTS = ("signoff",) + LAYOUT_VARIANTS
TITLES = {"signoff": "sign-off", "views": "views", "together": "together", "signoff_rc": "sign-off RC",
          "signoff_sdc": "sign-off SDC"}
WORST = 10
TOLERANCE_PS = 0.1

# Drivers without wires, such as unread inputs and tie cells, are unannotated in either extraction (366 to 387 on
# release 1.1). A session over this count has not read its extraction.
UNANNOTATED_LIMIT = 1000


class CorrelationError(Exception):
    pass


def say(text):
    print(f"correlation: {text}", flush=True)


def run_session(arguments, variant, mode, corner, out, endpoints=None):
    """Run one timing session and return its worst endpoints and its slack at the listed ones."""
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, MODE=mode, CORNER=corner, VARIANT=variant, OUT=str(out), THREADS="4",
                       STAGE_IN=arguments.db, SIGNOFF_DIR=arguments.signoff_dir,
                       SPEF=arguments.signoff_spef if variant in ("signoff_rc", "signoff_sdc") else arguments.spef)
    environment.pop("ENDPOINTS", None)
    if endpoints is not None:
        listing = out / "endpoints.txt"
        listing.write_text("".join(f"{name}\n" for name in endpoints))
        environment["ENDPOINTS"] = str(listing)
    timer = arguments.open_timer if variant == "signoff" else arguments.timer
    command = shlex.split(timer) + [str(HERE / "timer_correlation.tcl")]

    # Keep a session whose command, inputs and script are unchanged, because sign-off's takes minutes
    keys = ("MODE", "CORNER", "VARIANT", "STAGE_IN", "SPEF", "SIGNOFF_DIR")
    stamp = "\n".join([" ".join(command), hashlib.sha256((HERE / "timer_correlation.tcl").read_bytes()).hexdigest()] +
                      [f"{key}={environment[key]}" for key in keys] +
                      [f"{name} {Path(name).stat().st_mtime_ns}" for name in (arguments.db, environment["SPEF"])] +
                      ["endpoints " + hashlib.sha256("\n".join(endpoints or []).encode()).hexdigest()])
    start = time.time()
    kept = (out / "inputs.txt").exists() and (out / "inputs.txt").read_text() == stamp and (out / "log.txt").exists()
    if not kept:
        (out / "inputs.txt").unlink(missing_ok=True)
        with open(out / "log.txt", "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    else:
        status = 0
    text = (out / "log.txt").read_text()
    if status != 0 or not re.search(r"^correlation: worst (max|min) slack", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        raise CorrelationError(f"{variant} {mode} {corner}: the session failed (exit {status}), see {out}/log.txt\n{tail}")
    missing = re.search(r"^correlation: (\d+) nets without parasitics", text, re.M)
    if not missing or int(missing.group(1)) > UNANNOTATED_LIMIT:
        raise CorrelationError(f"{variant} {mode} {corner}: {missing.group(1) if missing else 'an unknown count of'} "
                               f"nets without parasitics ({out}/log.txt)")
    worst = read_slacks(out / "worst.txt")
    at = read_slacks(out / "at.txt") if endpoints is not None else {}
    (out / "inputs.txt").write_text(stamp)
    timing = "kept from an earlier run" if kept else f"in {time.time() - start:.0f} s"
    say(f"{variant} {mode} {corner}: worst {min(worst.values()):.2f} ps {timing}")
    return worst, at


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        name, value = line.rsplit(" ", 1)
        slacks[name] = min(float(value), slacks.get(name, float("inf")))
    if not slacks:
        raise CorrelationError(f"{path} holds no slack")
    return slacks


def worst_names(slacks):
    return [name for name, _ in sorted(slacks.items(), key=lambda item: item[1])[:WORST]]


def report_endpoints(signoff_dir, mode, corner, check):
    """Read the endpoints and slacks of sign-off's path report for a mode and corner, in ps."""
    path = Path(signoff_dir) / "timing" / mode / {"slow": "SS", "fast": "FF"}[corner] / f"{check}.rpt"
    if not path.exists():
        raise CorrelationError(f"no sign-off report {path}")
    found = {}
    endpoint = None
    pin = None
    for line in path.read_text().splitlines():
        # Take the pin of the last arrival line before the data arrival time, which names the endpoint pin
        match = re.match(r"^[\s\d.-]+ [v^] (\S+) \(", line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s+-?[\d.]+\s+data arrival time$", line) and pin and endpoint is None:
            endpoint = pin
        match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and endpoint:
            found[endpoint] = min(float(match.group(1)) * 1000, found.get(endpoint, float("inf")))
            endpoint = None
            pin = None
    if not found:
        raise CorrelationError(f"{path}: no path read")
    return found


def largest(values):
    """Return the value of largest magnitude, keeping its sign."""
    return max(values, key=lambda value: (abs(value), value))


def signed(value):
    return "0.0" if round(value, 1) == 0 else f"{value:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="layout tool command line")
    parser.add_argument("--open-timer", required=True, help="open timer command line for sign-off's own inputs")
    parser.add_argument("--db", required=True, help="routed database of the layout flow")
    parser.add_argument("--spef", required=True, help="extraction of the layout flow")
    parser.add_argument("--signoff-dir", required=True, help="output folder of a sign-off slack run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    signoff_dir = Path(arguments.signoff_dir)
    arguments.signoff_spef = str(signoff_dir / "parasitics" / "SS.spef")
    try:
        for name in (arguments.db, arguments.spef, arguments.signoff_spef, signoff_dir / "parasitics" / "FF.spef",
                     signoff_dir / "layout" / "final.odb", signoff_dir / "report.json"):
            if not Path(name).exists():
                raise CorrelationError(f"missing input {name}")
        if Path(arguments.signoff_spef).read_bytes() != (signoff_dir / "parasitics" / "FF.spef").read_bytes():
            raise CorrelationError("sign-off's SS and FF extractions differ, so one sign-off RC session can't stand for both")
        figures = json.loads((signoff_dir / "report.json").read_text()).get("figures", {})
        return tables(arguments, out, figures)
    except (CorrelationError, OSError) as error:
        say(f"FAIL: {error}")
        return 1


def tables(arguments, out, figures):
    results = {}
    for mode in arguments.modes:
        for check, corner in CHECKS:
            # Find the worst endpoints of the layout tool's sessions
            reported = report_endpoints(arguments.signoff_dir, mode, corner, check)
            worst = {}
            for variant in LAYOUT_VARIANTS:
                worst[variant], _ = run_session(arguments, variant, mode, corner, out / "worst" / f"{variant}_{mode}_{corner}")

            # Time sign-off's inputs once, at those endpoints and at its reported ones
            # Its session takes minutes, so its own worst endpoints join the union afterwards.
            listed = sorted({name for slacks in worst.values() for name in worst_names(slacks)} | set(reported))
            worst["signoff"], signoff_at = run_session(arguments, "signoff", mode, corner,
                                                       out / "union" / f"signoff_{mode}_{corner}", listed)
            at = {"signoff": {**worst["signoff"], **signoff_at}}

            # Time the layout tool's sessions at the union of all lists
            union = sorted(set(listed) | set(worst_names(worst["signoff"])))
            for variant in LAYOUT_VARIANTS:
                _, at[variant] = run_session(arguments, variant, mode, corner, out / "union" / f"{variant}_{mode}_{corner}",
                                             union)

            # Check the open timer against sign-off's own report
            # A path of the report need not be its endpoint's worst, except for the report's five worst paths, whose
            # endpoints would otherwise show a worse path among them.
            for rank, (name, slack) in enumerate(sorted(reported.items(), key=lambda item: item[1])):
                if at["signoff"][name] > slack + TOLERANCE_PS or (rank < 5 and at["signoff"][name] < slack - TOLERANCE_PS):
                    raise CorrelationError(f"{mode} {check}: {name} reads {at['signoff'][name]:.2f} ps in the open timer, "
                                           f"{slack:.2f} ps in sign-off's report")
            key = f"{check}_slack_{mode}_{'SS' if corner == 'slow' else 'FF'}_ns"
            if key in figures and abs(min(worst["signoff"].values()) - figures[key] * 1000) > TOLERANCE_PS:
                raise CorrelationError(f"{mode} {check}: worst {min(worst['signoff'].values()):.2f} ps in the open timer, "
                                       f"{figures[key] * 1000:.2f} ps in sign-off's figure {key}")
            say(f"{mode} {check}: the open timer agrees with sign-off's {len(reported)} reported paths")
            results[(mode, check)] = (worst, at)

            if mode == "off" and check == "setup":
                results["link1"] = {variant: (out / "union" / f"{variant}_off_slow" / "link1.txt").read_text()
                                    for variant in ("signoff", "views", "together", "signoff_rc")}

    # Agreement over each pair of worst lists
    agreement = []
    remaining = []
    slack_rows = []
    for (mode, check), (worst, at) in ((key, value) for key, value in results.items() if key != "link1"):
        signoff_list = worst_names(worst["signoff"])
        row = [mode, check]
        for variant in ("together", "views", "signoff_rc", "signoff_sdc"):
            names = set(signoff_list) | set(worst_names(worst[variant]))
            row.append(signed(largest([at[variant][name] - at["signoff"][name] for name in names])))
        agreement.append(row)

        # Split the views' difference over the union of all five lists
        names = {name for variant in VARIANTS for name in worst_names(worst[variant])}
        parts = [("views", "signoff"), ("together", "views"), ("views", "signoff_rc"), ("signoff_rc", "signoff_sdc"),
                 ("signoff_sdc", "signoff")]
        remaining.append([mode, check] + [signed(largest([at[first][name] - at[second][name] for name in names]))
                                           for first, second in parts])
        slack_rows.append([mode, check] + [f"{min(worst[variant].values()):.1f}"
                                           for variant in ("signoff", "views", "together", "signoff_rc", "signoff_sdc")])

    text = ["Generated by scripts/timer_correlation.py from the layout flow's database and extraction and a sign-off",
            "slack run. Slack in ps, setup at SS and hold at FF, differences as layout tool minus sign-off.", ""]
    text += ["Largest difference over each pair of worst-10 lists", "",
             table(["mode", "check", "together", "views", "sign-off RC", "sign-off SDC"], agreement), ""]
    text += ["Worst slack of each session", "",
             table(["mode", "check", "sign-off", "views", "together", "sign-off RC", "sign-off SDC"], slack_rows), ""]
    text += ["Largest part of each difference over the union of all five lists", "",
             table(["mode", "check", "views minus sign-off", "inputs together", "extraction", "board drive", "rest"],
                   remaining), ""]
    if "link1" in results:
        rows = []
        for variant, listing in results["link1"].items():
            paths = {}
            for line in listing.splitlines():
                name, from_front, endpoint = line.split()
                paths[name.rsplit("/", 1)[1]] = (float(from_front), float(endpoint))
            pin, (slack, endpoint) = min(paths.items(), key=lambda item: item[1][0])
            rows.append([TITLES[variant], signed(paths["addr_in[7]"][0]), f"{signed(slack)} at {pin}",
                         signed(endpoint)])
        text += ["Path from front[0] to u_link1's address in off at SS", "",
                 table(["session", "addr_in[7]", "worst from front[0]", "that pin's worst"], rows), ""]
    (out / "tables.rst").write_text("\n".join(text))
    print("\n".join(text), flush=True)
    say(f"tables written to {out / 'tables.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
