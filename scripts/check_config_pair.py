#!/usr/bin/env python3
# Shared tables of two sign-off configurations

import argparse
import sys
import tomllib

SHARED_TABLES = ["mode", "macro", "allow", "inserted", "power"]
CROSSING_KEYS = ["scheme", "from", "modes", "reason", "stages", "gated_by"]


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def covers(entry, candidate):
    if any(candidate.get(key) != entry.get(key) for key in CROSSING_KEYS):
        return False
    if "to" not in entry:
        return "to" not in candidate
    return set(entry["to"]) <= set(candidate.get("to", []))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("derived")
    arguments = parser.parse_args()
    base = load(arguments.base)
    derived = load(arguments.derived)
    problems = []

    # Compare the tables that both hold alike
    for table in SHARED_TABLES:
        if base.get(table) != derived.get(table):
            problems.append(f"[{table}] of {arguments.derived} differs from {arguments.base}")

    # Find every crossing of the base, whose 'to' the derived entry may extend
    unmatched = list(derived.get("crossing", []))
    for entry in base.get("crossing", []):
        match = next((candidate for candidate in unmatched if covers(entry, candidate)), None)
        if match is None:
            problems.append(f"crossing {entry['scheme']} from {', '.join(entry['from'])} is missing from "
                            f"{arguments.derived} or differs")
        else:
            unmatched.remove(match)

    # Report
    for problem in problems:
        print(f"config_pair: {problem}")
    for entry in unmatched:
        print(f"config_pair: added in {arguments.derived}: crossing {entry['scheme']} from {', '.join(entry['from'])}")
    if problems:
        print(f"config_pair: FAIL, {len(problems)} differences")
        return 1
    print(f"config_pair: PASS, {len(SHARED_TABLES)} tables and {len(base.get('crossing', []))} crossings of "
          f"{arguments.base} are in {arguments.derived}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
