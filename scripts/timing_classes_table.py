#!/usr/bin/env python3
"""Side-by-side table of timing_classes.tcl outputs."""
import argparse
import pathlib
import sys


def read_classes(path):
    rows = {}
    endpoints = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        kind = words[0]
        if kind == "macro_gate" and len(words) == 3:
            rows[("macro gate", words[1].split("/")[1].split(".")[0] + "." + words[1].split(".")[1])] = words[2]
        elif kind == "root_gate" and len(words) == 3:
            rows[("root gate", "u_engine_gate")] = words[2]
        elif kind == "port" and len(words) == 3:
            rows[("port", words[1])] = words[2]
        elif kind == "worst_setup" and len(words) == 2:
            rows[("worst", "setup")] = words[1]
        elif kind == "endpoint" and len(words) == 4:
            endpoints.append((words[2], words[3]))
        else:
            sys.exit(f"timing_classes_table: {path}: can't read '{line}'")
    if not endpoints or ("root gate", "u_engine_gate") not in rows:
        sys.exit(f"timing_classes_table: {path} is incomplete")
    gates = [float(value) for (kind, _), value in rows.items() if kind == "macro gate"]
    summary = {("macro gates", "worst"): f"{min(gates):.1f}", ("macro gates", "mean"): f"{sum(gates) / len(gates):.1f}"}
    return {**summary, **rows}, endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", action="append", nargs=2, metavar=("TITLE", "FOLDER"), required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "off", "shift", "bist"])
    parser.add_argument("--endpoints", type=int, default=20)
    args = parser.parse_args()
    for mode in args.modes:
        tables = [(title, *read_classes(pathlib.Path(folder) / f"{mode}.txt")) for title, folder in args.column]
        keys = []
        for _, rows, _ in tables:
            keys += [key for key in rows if key not in keys]
        print(f"mode {mode}, slack in ps at SS")
        print()
        width = max(len(f"{a} {b}") for a, b in keys)
        print(f"{'class':<{width}}  " + "  ".join(f"{title:>12}" for title, _, _ in tables))
        for key in keys:
            cells = [rows.get(key, "-") for _, rows, _ in tables]
            print(f"{key[0] + ' ' + key[1]:<{width}}  " + "  ".join(f"{cell:>12}" for cell in cells))
        print()
        for title, _, endpoints in tables:
            print(f"{args.endpoints} worst endpoints, {title}")
            for pin, slack in endpoints[:args.endpoints]:
                print(f"  {slack:>8}  {pin}")
            print()


if __name__ == "__main__":
    main()
