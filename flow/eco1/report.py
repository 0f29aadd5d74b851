"""Tables of the ECO: the spares it uses, its wire lengths, and the shapes it changes on each layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def net_entries(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    entries = {}
    body = text[start:end].split("\n", 2)[2] + "\n"
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", body, re.MULTILINE | re.DOTALL):
        entries[match.group(1).replace("\\", "")] = match.group(0)
    return text, entries


def shapes(entry):
    """Count wire segments and vias by layer, and sum the wire length in DEF units."""
    counts = Counter()
    length = 0
    for statement in re.split(r"\+ ROUTED |\n\s+NEW ", entry)[1:]:
        layer = statement.split()[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            counts[layer] += 1
            previous = point
        if "RECT" in statement:
            counts[layer] += 1
        for via in re.findall(r"\)\s+(VIA\d\d)", statement):
            counts[via] += 1
    return counts, length


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--connections", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

start_text, start_nets = net_entries(args.start)
final_text, final_nets = net_entries(args.final)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", start_text, re.MULTILINE).group(1))
with open(args.changed) as handle:
    changed = [line.strip() for line in handle if line.strip()]

# Check that nothing but the changed nets differs
for section in ("COMPONENTS", "SPECIALNETS", "PINS", "VIAS"):
    pattern = rf"^{section} \d+ ;\n.*?^END {section}\n"
    before = re.search(pattern, start_text, re.MULTILINE | re.DOTALL)
    after = re.search(pattern, final_text, re.MULTILINE | re.DOTALL)
    if (before and before.group(0)) != (after and after.group(0)):
        sys.exit(f"report: the {section} section differs from the start layout")
others = [name for name in start_nets if name not in changed and start_nets[name] != final_nets.get(name)]
if others:
    sys.exit(f"report: {len(others)} nets outside the changed list differ, such as {others[0]}")
if set(final_nets) - set(start_nets) - set(changed):
    sys.exit("report: the final layout has new nets outside the changed list")

# Read the spare groups and the connections
group_place = {}
spare_group = {}
group_cells = defaultdict(list)
with open(args.spares) as handle:
    group = None
    for line in handle:
        fields = line.split()
        if re.fullmatch(r"\d+", fields[0]) and len(fields) == 4:
            group = int(fields[0])
            group_place[group] = (fields[1], float(fields[2]), float(fields[3]))
        elif group is not None and len(fields) == 4 and "spare_" in fields[0]:
            spare_group[fields[0]] = group
            group_cells[group].append((fields[0], fields[1]))
used = defaultdict(dict)
with open(args.connections) as handle:
    for line in handle:
        line = re.sub(r"#.*", "", line).strip()
        if not line:
            continue
        instance, pin, net = line.split()
        if instance in spare_group:
            used[instance][pin] = net

lines = ["Spare cells used", ""]
lines.append(f"{'instance':28s} {'master':24s} {'group':>5s} {'place (um)':>16s}  output net")
for instance in sorted(used, key=lambda name: (spare_group[name], name)):
    group = spare_group[instance]
    master = dict(group_cells[group])[instance]
    output = used[instance].get("Y") or used[instance].get("QN") or ""
    _, x, y = group_place[group]
    lines.append(f"{instance:28s} {master:24s} {group:5d} {x:7.2f} {y:7.2f}  {output}")
lines += ["", "Spares used and left in each group of the patch", ""]
for group in sorted({spare_group[name] for name in used}):
    total = [name for name, master in group_cells[group] if not master.startswith("TIELO")]
    taken = [name for name in total if name in used]
    left = Counter(dict(group_cells[group])[name].split("_")[0] for name in total if name not in used)
    lines.append(f"group {group:2d} ({group_place[group][0]}): {len(taken)} of {len(total)} used, left "
                 + ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
lines.append(f"groups untouched: {len(group_place) - len({spare_group[name] for name in used})} of {len(group_place)}")

lines += ["", "Wire length of each changed net (um)", ""]
lines.append(f"{'net':40s} {'before':>8s} {'after':>8s}")
before_total = Counter()
after_total = Counter()
for name in changed:
    old_counts, old_length = shapes(start_nets[name]) if name in start_nets else (Counter(), 0)
    new_counts, new_length = shapes(final_nets[name])
    before_total += old_counts
    after_total += new_counts
    old = f"{old_length / units:8.2f}" if name in start_nets else "     new"
    lines.append(f"{name:40s} {old} {new_length / units:8.2f}")

lines += ["", "Wire segments and vias of the changed nets on each layer", ""]
lines.append(f"{'layer':8s} {'before':>8s} {'after':>8s}")
layers = sorted(set(before_total) | set(after_total), key=lambda name: (name.startswith("VIA"), name))
for layer in layers:
    lines.append(f"{layer:8s} {before_total[layer]:8d} {after_total[layer]:8d}")
lines.append("")
lines.append(f"{len(changed)} nets changed, {len(changed) - len(set(changed) - set(start_nets))} of them rerouted and "
             f"{len(set(changed) - set(start_nets))} new; every other net, component, pin and special net is "
             "unchanged from the start layout")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
