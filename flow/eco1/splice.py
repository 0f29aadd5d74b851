"""Splice the rerouted nets of an ECO into the start DEF."""

import argparse
import re
import sys


def split_nets(text, path):
    """Return the text before NETS, the entries as (name, text) pairs, and the text after END NETS."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.MULTILINE)
    end = re.search(r"^END NETS\n", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"splice: {path} has no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", body, re.MULTILINE | re.DOTALL):
        entries.append((match.group(1), match.group(0)))
    if len(entries) != int(start.group(1)):
        sys.exit(f"splice: {path} gives {start.group(1)} nets and holds {len(entries)}")
    if sum(len(entry) for _, entry in entries) != len(body):
        sys.exit(f"splice: {path} has NETS text outside its entries")
    return text[:start.start()], entries, text[end.start():]


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read both layouts and the changed nets
with open(args.start) as handle:
    start_text = handle.read()
with open(args.routed) as handle:
    routed_text = handle.read()
with open(args.changed) as handle:
    changed = [line.strip() for line in handle if line.strip()]
head, start_entries, tail = split_nets(start_text, args.start)
_, routed_entries, _ = split_nets(routed_text, args.routed)
routed = {plain(name): entry for name, entry in routed_entries}
missing = [name for name in changed if name not in routed]
if missing:
    sys.exit(f"splice: the routed layout lacks {len(missing)} changed nets, such as {missing[0]}")

# Check that every via of the new wiring is one that the start layout knows
known_vias = set(re.findall(r"^    - (\S+)", start_text[start_text.find("\nVIAS "):start_text.find("\nEND VIAS")], re.MULTILINE))
known_vias |= {"VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}
for name in changed:
    for via in re.findall(r"\)\s+(\w+)(?=\s|\n)", routed[name]):
        if via.startswith("VIA") and via not in known_vias:
            sys.exit(f"splice: net {name} uses via {via}, which the start layout lacks")

# Put the new entries in place of the old, and append the new nets
wanted = set(changed)
kept = 0
entries = []
for name, entry in start_entries:
    if plain(name) in wanted:
        entries.append(routed[plain(name)])
        wanted.discard(plain(name))
    else:
        entries.append(entry)
        kept += 1
added = [plain(name) for name, _ in routed_entries if plain(name) in wanted]
raw_names = {plain(name): name for name, _ in routed_entries}

# Keep the nets in name order, as the DEF writer does
if [name for name, _ in start_entries] != sorted(name for name, _ in start_entries):
    sys.exit(f"splice: the nets of {args.start} are not in name order")
entries = [entry for _, entry in sorted(
    [(name, entry) for (name, _), entry in zip(start_entries, entries)] + [(raw_names[name], routed[name]) for name in added])]
with open(args.out, "w") as handle:
    handle.write(head)
    handle.write(f"NETS {len(entries)} ;\n")
    handle.writelines(entries)
    handle.write(tail)
print(f"splice: {kept} nets kept as they were, {len(changed) - len(added)} rerouted, {len(added)} added")
