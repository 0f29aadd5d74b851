#!/usr/bin/env python3
# Output pins of the mutant survivors beside the release

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SUFFIX = "_twin"
TIMEOUT_S = 300

# Each survivor of both draws as edits of the source: file, text, replacement, and the count of places
# Default draw by number, the draw --seed 2 as s2-NUMBER
SURVIVORS = {
    "0": ("histogram 0's macro gate enable stuck at 1", [
        ("rtl/lib/regfile_128x64.sv", "assign macro_enable = rclk_on || wclk_on || bist_sel;",
         "assign macro_enable = 1'b1;", 1),
    ]),
    "12": ("back end's port request stuck at 1 in engine_hold", [
        ("rtl/core.sv", "|| front_port_request || back_port_request;", "|| front_port_request || 1'b1;", 1),
    ]),
    "15": ("a clamp enable inverted at scan_out[2]", [
        ("rtl/aon/aon.sv", "    .q     (scan_out[13:0])\n  );\n",
         "    .q     (scan_out_clamped)\n  );\n\n"
         "  logic [13:0] scan_out_clamped;\n"
         "  assign scan_out[13:0] = {scan_out_clamped[13:3], sw_scan_out[2] & ~isolation_n, scan_out_clamped[1:0]};\n", 1),
    ]),
    "26": ("drain != drain_held dropped from the back end's clock request", [
        ("rtl/back/token_emitter.sv", " || sent_counted || drain != drain_held;", " || sent_counted;", 1),
    ]),
    "90": ("the red alphabet's bias loaded one step early", [
        ("rtl/back/code_builder.sv", "prepare_step == 4'd1 && prepare_alphabet == 3'(a)",
         "prepare_step == (a == 1 ? 4'd0 : 4'd1) && prepare_alphabet == 3'(a)", 1),
    ]),
    "100": ("analysis_pass stuck at 1 outside reset", [
        ("rtl/front/pixel_input.sv", "            analysis_pass <= 1'b0;\n", "            analysis_pass <= 1'b1;\n", 1),
        ("rtl/front/pixel_input.sv", "    end else begin\n      analysis_start <= 1'b0;\n      select_start   <= 1'b0;\n",
         "    end else begin\n      analysis_pass  <= 1'b1;\n      analysis_start <= 1'b0;\n      select_start   <= 1'b0;\n", 1),
    ]),
    "103": ("tile_select step cleared outside WAIT", [
        ("rtl/front/tile_select.sv", "        WAIT: begin\n          step <= '0;\n", "        WAIT: begin\n", 1),
        ("rtl/front/tile_select.sv", "        IDLE: begin\n", "        IDLE: begin\n          step <= '0;\n", 1),
        ("rtl/front/tile_select.sv", "        FETCH: begin\n", "        FETCH: begin\n          step <= '0;\n", 1),
        ("rtl/front/tile_select.sv", "        FINISH: begin\n", "        FINISH: begin\n          step <= '0;\n", 1),
        ("rtl/front/tile_select.sv", "        OFFER: begin\n", "        OFFER: begin\n          step <= '0;\n", 1),
        ("rtl/front/tile_select.sv", "        default: begin\n          state <= IDLE;\n",
         "        default: begin\n          state <= IDLE;\n          step  <= '0;\n", 1),
    ]),
    "109": ("BIST request change stuck at 1 in wake_request", [
        ("rtl/control/engine_control.sv", "assign wake_request = start_change || bist_change ||",
         "assign wake_request = start_change || 1'b1 ||", 1),
    ]),
    "s2-12": ("reset and image-start clear of the histogram's alpha flag lost", [
        ("rtl/back/histogram.sv", "    if (!rst_n || image_start) begin\n      alpha_valid <= 1'b0;\n",
         "    if (1'b0) begin\n      alpha_valid <= 1'b0;\n", 1),
    ]),
    "s2-21": ("the clamp of WINDOW_READS bit 15 always open", [
        ("rtl/aon/aon.sv", "    .d     (sw_snap_window_reads),\n    .q     (snap_window_reads)\n  );\n",
         "    .d     (sw_snap_window_reads),\n    .q     (window_reads_clamped)\n  );\n\n"
         "  assign snap_window_reads = {window_reads_clamped[31:16], sw_snap_window_reads[15], "
         "window_reads_clamped[14:0]};\n", 1),
        ("rtl/aon/aon.sv", "  clamp_low #(.WIDTH(32)) u_window_reads_clamp (",
         "  logic [31:0] window_reads_clamped;\n\n  clamp_low #(.WIDTH(32)) u_window_reads_clamp (", 1),
    ]),
    "s2-24": ("the reset window inverted in the analysis gate enable", [
        ("rtl/front/front_end.sv", "(analysis_pass || reset_window)", "(analysis_pass || !reset_window)", 1),
    ]),
    "s2-102": ("tile 10's parameter entry written whenever tile 10 is selected", [
        ("rtl/front/tile_select.sv", "((state == OFFER && tile == 5'(k)) || reset_window)",
         "(((state == OFFER || k == 10) && tile == 5'(k)) || reset_window)", 1),
    ]),
    "s2-105": ("reset and image-start clear of the histogram's distance flag lost", [
        ("rtl/back/histogram.sv", "    if (!rst_n || image_start) begin\n      distance_valid <= 1'b0;\n",
         "    if (1'b0) begin\n      distance_valid <= 1'b0;\n", 1),
    ]),
    "s2-109": ("the row buffer's issued-pixel gate always open", [
        ("rtl/front/row_buffer.sv", "    .enable      (issue || reset_window),", "    .enable      (1'b1),", 1),
    ]),
    "s2-110": ("open_head dropped from the chain walker's still_open", [
        ("rtl/search/chain_walker.sv", "assign still_open   = open_live && (open_walking || open_head);",
         "assign still_open   = open_live && open_walking;", 1),
    ]),
}

# Survivors whose lost reset leaves a flag unknown for good in a four-state run
# Their copy of the named module starts from random two-state values instead, as a register does at power-up.
RANDOM_START = {"s2-12": "histogram", "s2-105": "histogram"}

# Copies that must and must not differ, to show the comparison working
CONTROLS = {
    "release": ("the release itself", []),
    "id": ("ID register reads 0x4C5A4D30", [("rtl/aon/ahb_regs.sv", "32'h4C5A4D31", "32'h4C5A4D30", 1)]),
}


def say(text):
    print(f"survivor_pins: {text}", flush=True)


class PinsError(Exception):
    pass


def rtl_files(file_list):
    return [line.strip() for line in Path(file_list).read_text().splitlines()
            if line.strip() and not line.strip().startswith(("//", "#", "+"))]


def committed(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def write_twin(name, edits, files, out, commit=None):
    """Copy the RTL, or that of a commit, with the edits applied and every module and package renamed."""
    if commit:
        files = [line.strip() for line in committed(commit, "rtl/files.f").splitlines()
                 if line.strip() and not line.strip().startswith(("//", "#", "+"))]
        texts = {path: committed(commit, path) for path in files}
    else:
        texts = {path: Path(path).read_text() for path in files}
    for path, old, new, count in edits:
        if path not in texts:
            raise PinsError(f"{name}: {path} is not in the file list")
        found = texts[path].count(old)
        if found != count:
            raise PinsError(f"{name}: {path} holds {found} places for the edit, expected {count}")
        texts[path] = texts[path].replace(old, new)
    declared = sorted({match for text in texts.values()
                       for match in re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+)?(\w+)", text, re.M)})
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, declared)) + r")\b")
    folder = out / "src"
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for index, path in enumerate(files):
        copy = folder / f"{index:02d}_{Path(path).name}"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(f"// Generated by scripts/survivor_pins.py from {path}\n" + pattern.sub(rf"\1{SUFFIX}", texts[path]))
        copies.append(copy)
    if "match_engine" not in declared:
        raise PinsError(f"{name}: no module match_engine in the file list")
    return copies


def run(arguments, name, copies, runs, out):
    """Run every bench run with the twin beside the release, and return the differences of each run."""
    listing = out / "files.f"
    listing.write_text("".join(f"{path}\n" for path in rtl_files(arguments.filelist) + copies + [HERE / "survivor_twin.sv"]))
    simulator = arguments.simulator
    if name in RANDOM_START:
        if not arguments.random_simulator:
            raise PinsError(f"{name}: needs --random-simulator for its random start")
        simulator = arguments.random_simulator.replace("{module}", RANDOM_START[name] + SUFFIX) \
            .replace("{seed}", str(arguments.seed or 1))
    results = {}
    for plusargs in runs:
        label = plusargs.replace("+", "").replace(" ", ",")
        log = out / f"{label.replace('=', '_').replace(',', '_')}.log"
        command = shlex.split(simulator.replace("{files}", str(listing))) + shlex.split(plusargs) + \
            [f"+period_ns={arguments.period_ns}"]
        start = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise PinsError(f"{name} {label}: no end after {TIMEOUT_S} s ({log})")
        text = log.read_text()
        summary = re.search(r"^TWIN SAMPLES (\d+) DIFFERENCES (\d+)$", text, re.M)
        if status != 0 or not re.search(r"^BENCH PASS$", text, re.M) or not summary:
            tail = "\n".join(text.splitlines()[-5:])
            raise PinsError(f"{name} {label}: the run failed (exit {status}), see {log}\n{tail}")
        pins = re.findall(r"^twin: (\S+) differs in (\d+) of \d+ samples, (\d+) of them in a reset$", text, re.M)
        results[label] = (int(summary.group(1)), {pin: (int(count), int(reset)) for pin, count, reset in pins})
        shown = ", ".join(f"{pin} {count}" for pin, (count, _) in results[label][1].items()) or "none"
        say(f"{name} {label}: {summary.group(1)} samples, differing pins: {shown} ({time.time() - start:.0f} s)")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--filelist", required=True, help="RTL file list of the release")
    parser.add_argument("--design", required=True, help="design description with the bench's runs")
    parser.add_argument("--simulator", required=True, help="simulator command line, with {files} for the file list")
    parser.add_argument("--random-simulator",
                        help="the same with a random two-state start of one module, with {module} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", help="survivors or controls to run")
    parser.add_argument("--plant", help="survivor or control whose edits the release copy takes too, to see the check fail")
    parser.add_argument("--commit", help="an earlier commit whose RTL also runs beside the release")
    parser.add_argument("--seed", type=int, help="bench seed added to every run")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    try:
        design = json.loads(Path(arguments.design).read_text())
        runs = design["bench"]["plusargs"]
        if arguments.seed is not None:
            runs = [f"{plusargs} +seed={arguments.seed}" for plusargs in runs]
        arguments.period_ns = design["clocks"][0]["period_ns"]
        files = rtl_files(arguments.filelist)
        rows = []
        failures = []
        twins = {**CONTROLS, **SURVIVORS}
        if arguments.plant:
            twins["release"] = (f"the release with the edits of {arguments.plant}", twins[arguments.plant][1])
        if arguments.commit:
            twins[arguments.commit] = (f"the RTL of commit {arguments.commit}", [])
        for name, (change, edits) in twins.items():
            if arguments.only and name not in arguments.only:
                continue
            sources = write_twin(name, edits, files, out / name, arguments.commit if name == arguments.commit else None)
            results = run(arguments, name, sources, runs, out / name)
            differing = {label: pins for label, (_, pins) in results.items() if pins}
            outside = sum(count - reset for pins in differing.values() for count, reset in pins.values())
            pins = sorted({pin for found in differing.values() for pin in found})
            if name in RANDOM_START:
                change = f"{change}, {RANDOM_START[name]} from a random start"
            rows.append((name, change, len(results), len(differing), ", ".join(pins) or "none", outside))
            if name == "release" and differing:
                failures.append("the release differs from its own copy")
            if name == "id" and not any(label.split(",")[0] == "test=ahb" for label in differing):
                failures.append("the changed ID register went unseen")
    except (PinsError, OSError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1

    # Write the table
    header = ("copy", "change", "runs", "runs with a difference", "pins", "samples outside a reset")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Generated by scripts/survivor_pins.py: each copy of the RTL beside the release under every run of the",
             "locked bench, with every output pin compared at each edge of both clocks.", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    (out / "table.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        return 1
    say(f"PASS, table written to {out / 'table.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
