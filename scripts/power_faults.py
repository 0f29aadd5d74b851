#!/usr/bin/env python3
# Bad inputs for the power figures

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"power_faults: {text}", flush=True)


def bypass_engine_reset(source, target):
    """Feed the engine's reset synchronizer from eng_rst_n alone, so that power_control never holds the engine."""
    text = Path(source).read_text()
    statement = re.compile(r"(^\s*\w+\s+\\u_core/u_reset_sync\.stage\S*\s*\(.*?\);)", re.S | re.M)
    tied = 0

    def tie(match):
        nonlocal tied
        changed, count = re.subn(r"\.RESETN\([^()]*\)", ".RESETN(eng_rst_n)", match.group(1))
        tied += count
        return changed

    text = statement.sub(tie, text)
    if tied == 0:
        say(f"FAIL: no reset pin of u_core/u_reset_sync in {source}")
        return 1
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    say(f"{target}: {tied} reset pins of u_core/u_reset_sync on eng_rst_n alone")
    return 0


def truncate(source, target):
    """Keep the first half of a file, cut within a line."""
    data = Path(source).read_bytes()
    cut = len(data) // 2
    if data[cut - 1:cut] == b"\n":
        cut -= 1
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_bytes(data[:cut])
    say(f"{target}: first {cut} of {len(data)} bytes of {source}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["bypass_engine_reset", "truncate"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    return {"bypass_engine_reset": bypass_engine_reset, "truncate": truncate}[arguments.fault](arguments.source,
                                                                                         arguments.target)


if __name__ == "__main__":
    sys.exit(main())
