"""Copy a netlist with spare flops named as the registers that they hold, for the equivalence check."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

# Read the map of spare instances to register names
names = {}
with open(args.map) as handle:
    for line in handle:
        line = re.sub(r"#.*", "", line).strip()
        if line:
            spare, register = line.split()
            names[spare] = register

# Rename each spare's instance, which must stand exactly once in the netlist
with open(args.netlist) as handle:
    text = handle.read()
for spare, register in names.items():
    pattern = re.compile(r"(?<=\s)\\" + re.escape(spare) + r" (?=\s*\()")
    text, count = pattern.subn("\\\\" + register.replace("\\", "\\\\") + " ", text)
    if count != 1:
        sys.exit(f"rename_registers: {spare} stands {count} times in {args.netlist}")
    print(f"rename_registers: {spare} as {register}")
with open(args.out, "w") as handle:
    handle.write(text)
