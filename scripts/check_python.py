#!/usr/bin/env python3
# Python package check

import argparse
import importlib
import importlib.metadata
import re
import sys

# Import names that differ from the package name
IMPORT_NAMES = {"pillow": "PIL"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("requirements")
    arguments = parser.parse_args()

    # Read the pinned packages
    pins = []
    with open(arguments.requirements) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"([A-Za-z0-9_.-]+)==([A-Za-z0-9_.+-]+)", line)
            if not match:
                print(f"check_python: {arguments.requirements} line {number} is not NAME==VERSION: {line}")
                return 1
            pins.append(match.groups())

    # Import each one
    missing = []
    for name, version in pins:
        module = IMPORT_NAMES.get(name.lower(), name)
        try:
            importlib.import_module(module)
        except ImportError:
            missing.append(name)
            print(f"check_python: {sys.executable} can't import {module}: the package {name} {version} is missing")
            continue
        installed = importlib.metadata.version(name)
        note = "" if installed == version else f" (the build was tested with {version})"
        print(f"check_python: {name} {installed}{note}")

    if missing:
        print(f"check_python: install {' and '.join(missing)} with 'make python-packages' "
              f"(pip install -r {arguments.requirements})")
        return 1
    print(f"check_python: all {len(pins)} packages found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
