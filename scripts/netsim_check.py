#!/usr/bin/env python3
# Netlist run verdict

import argparse
import re
import sys
from pathlib import Path

# Violations this close to an asynchronous event are its own: the engine reset asserted a fab_clk cycle before
# the acknowledge falls, the forcing and release of the switched outputs, and the reset pins
EVENT_WINDOW_PS = 2500

# Registers that sample an asynchronous input by design: the first stage of every synchronizer and both stages of
# the reset synchronizers, whose asynchronous clear is also released at any time
SYNCHRONIZER = re.compile(r"(_sync\.stage1|_reset_sync\.stage2)\$")

EVENT = re.compile(r"^netsim: event (.+) at (\d+) ps$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
STUCK = re.compile(r"^(\S+): bit 37 of word 0x[0-9A-Fa-f]+ stuck at 1$")
CONFIG_ACCESS = re.compile(r"^netsim: CONFIG read ([0-9a-fxzXZ]{8}), wrote 00000001, read ([0-9a-fxzXZ]{8})$")
OFF_SUMMARY = re.compile(r"^netsim: (\d+) periods off, (\d+) pin checks, (\d+) ring words compared, (\d+) errors$")


def say(text):
    print(f"netsim_check: {text}", flush=True)


class Failure(Exception):
    pass


def read_log(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    return lines


def check_bench(lines, arguments):
    """Require the bench's and the monitor's pass lines, the figure and the faulty macros."""
    failures = [line for line in lines if line.startswith(("BENCH FAIL", "NETSIM FAIL"))]
    if failures:
        raise Failure(f"the run failed: {failures[0]}")
    for verdict in ("BENCH PASS", "NETSIM PASS"):
        count = lines.count(verdict)
        if count != 1:
            raise Failure(f"'{verdict}' appears {count} times, not once")

    summaries = [OFF_SUMMARY.match(line) for line in lines if line.startswith("netsim: ") and "periods off" in line]
    if len(summaries) != 1 or summaries[0] is None:
        raise Failure("no summary line of the off periods")
    periods, pin_checks, ring_checks, errors = (int(value) for value in summaries[0].groups())
    if periods < arguments.periods:
        raise Failure(f"{periods} periods off, expected at least {arguments.periods}")
    if ring_checks < arguments.ring_words:
        raise Failure(f"{ring_checks} ring words compared while off, expected at least {arguments.ring_words}")
    say(f"{periods} periods off with the switched outputs forced to X: {pin_checks} pin checks, "
        f"{ring_checks} ring words compared, {errors} errors")

    if arguments.figure:
        values = [match.group(2) for match in map(FIGURE.match, lines) if match and match.group(1) == arguments.figure]
        if len(values) != 1 or not values[0].isdigit():
            raise Failure(f"figure {arguments.figure}: expected one number, found {values or 'none'}")
        say(f"figure {arguments.figure} {values[0]}")

    if arguments.bist_fail:
        expected = int(arguments.bist_fail, 16)
        line = f"BIST started, BIST_FAIL {expected:04x} expected"
        if not any(text.endswith(line) for text in lines):
            raise Failure(f"no line '{line}': the bench did not take the expected fail bits")
        faulty = sorted({match.group(1) for match in map(STUCK.match, lines) if match})
        if len(faulty) != arguments.stuck:
            raise Failure(f"{len(faulty)} macros with a stuck cell, expected {arguments.stuck}")
        say(f"{len(faulty)} macros with a stuck cell, BIST_FAIL {expected:04x} read as expected")

    if arguments.config_access:
        reads = [match.groups() for match in map(CONFIG_ACCESS.match, lines) if match]
        if len(reads) != 1:
            raise Failure(f"{len(reads)} CONFIG accesses in the log, expected one")
        if reads[0] != ("00000000", "00000001"):
            raise Failure(f"CONFIG read {reads[0][0]} after reset and {reads[0][1]} after a write of 1, "
                          "expected 00000000 and 00000001")
        say("CONFIG read 00000000 after reset and 00000001 after a write of 1")


def read_events(lines):
    events = []
    for line in lines:
        if line.startswith("netsim: event"):
            match = EVENT.match(line)
            if not match:
                raise Failure(f"unparsed event line '{line}'")
            events.append((int(match.group(2)), match.group(1)))
    return events


def startup_end(events):
    """Return the time after which both reset pins have risen once."""
    rises = []
    for pin in ("eng_rst_n", "fab_rst_n"):
        times = [time for time, what in events if what == f"{pin} 1"]
        if not times:
            raise Failure(f"{pin} never rises in the log")
        rises.append(times[0])
    return max(rises) + EVENT_WINDOW_PS


def check_violations(path, events):
    """Accept only the violations of synchronizers, of start-up and next to an asynchronous event."""
    start = startup_end(events)
    counts = {"synchronizer": 0, "start-up": 0, "event": 0}
    unexpected = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit():
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        time, instance, check = int(words[0]), words[1], words[2]
        if SYNCHRONIZER.search(instance):
            counts["synchronizer"] += 1
        elif time <= start:
            counts["start-up"] += 1
        elif any(abs(time - at) <= EVENT_WINDOW_PS for at, _ in events):
            counts["event"] += 1
        else:
            unexpected.append((time, instance, check))
    total = sum(counts.values()) + len(unexpected)
    say(f"{total} timing check violations: {counts['synchronizer']} at synchronizers, {counts['start-up']} "
        f"in start-up, {counts['event']} within {EVENT_WINDOW_PS} ps of an asynchronous event, "
        f"{len(unexpected)} elsewhere")
    for time, instance, check in unexpected[:10]:
        say(f"  {check} at {time} ps on {instance}")
    if unexpected:
        raise Failure(f"{len(unexpected)} timing check violations away from any asynchronous event")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--violations", required=True, help="timing check violations as 'time instance check' lines")
    parser.add_argument("--periods", type=int, default=1, help="least number of periods off")
    parser.add_argument("--ring-words", type=int, default=0, help="least number of ring words compared while off")
    parser.add_argument("--figure", help="figure that the bench must print as a number")
    parser.add_argument("--bist-fail", help="expected BIST_FAIL in hex")
    parser.add_argument("--stuck", type=int, default=0, help="macros with a stuck cell")
    parser.add_argument("--config-access", action="store_true", help="require the CONFIG write and read-back")
    arguments = parser.parse_args()

    # Judge the bench and the timing checks apart, so that a run shows every reason it fails
    failed = False
    try:
        lines = read_log(arguments.log)
    except (Failure, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    for check in (lambda: check_bench(lines, arguments),
                  lambda: check_violations(arguments.violations, read_events(lines))):
        try:
            check()
        except (Failure, OSError) as error:
            say(f"FAIL: {error}")
            failed = True
    if failed:
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
