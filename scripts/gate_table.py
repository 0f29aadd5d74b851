#!/usr/bin/env python3
# Clock gate table

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

import signoff_netlist

ROOT_GATES = {("core", "u_engine_gate")}
UNIT_GATES = {("front_end", "u_analysis_gate"), ("search", "u_search_gate"), ("back_end", "u_builder_gate"),
              ("mbist", "u_controller_gate")}
GROUPS = [
    ("root", "Root gate",
     "The root gate stops ``eng_clk`` to every switched register and macro except the reset and request "
     "synchronizers, the request receivers of ``engine_control``, the reset window counter and the stream port "
     "registers."),
    ("macro", "Macro gates",
     "Each macro clock pin has its own gate inside the macro wrapper, enabled by the chip, read or write enable "
     "that the wrapper presents to the macro, BIST accesses included. These gates have no reset term."),
    ("unit", "Unit gates",
     "A unit gate stops the registers of a unit outside the pass or phase in which they work."),
    ("bank", "Register banks",
     "A bank gate stops a group of registers that load under one enable, so the group needs no hold multiplexer."),
    ("ahb", "AHB register banks",
     "These gates are on ``fab_clk`` in the always-on domain. They open on a write of their register and stay "
     "open while the synchronized fabric reset is asserted."),
]
FLOP_TYPE = re.compile(r"^\$_?(a|s|al)?dff", re.I)
BUFFER_TYPES = {"$buf", "$pos", "$_BUF_"}
IGNORED_TYPES = {"$check", "$print", "$scopeinfo"}
NETLIST_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
NETLIST_BUFFER = re.compile(r"^(BUF|HB)")
PROBE_LINE = re.compile(r"^clock_gate_probe: (\S+)\.u_probe domain (eng_clk|fab_clk) clock (\d+) gated (\d+) "
                        r"free (\d+)$")
PASS_LINES = {"peak": "BENCH PASS", "photo": "BENCH PASS", "idle": "POWER_STATE PASS"}


class TableError(Exception):
    pass


def say(text):
    print(f"gate_table: {text}", flush=True)


class Gate:
    def __init__(self, path):
        self.path = path
        self.parent = None
        self.module = None
        self.source = None
        self.enable = None
        self.group = None
        self.registers = 0
        self.macro_pins = []
        self.children = []
        self.other = []
        self.counts = {}


# Gates of the elaborated RTL, with their input clocks and sinks
def read_elaboration(path, top, cell):
    say(f"reading {path}")
    module = json.loads(Path(path).read_text())["modules"].get(top)
    if module is None:
        raise TableError(f"{path}: no module {top}")
    cells = module["cells"]
    drivers = {}
    loads = defaultdict(list)
    for name, item in cells.items():
        directions = item.get("port_directions", {})
        for port, bits in item["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    ports = {bits["bits"][0]: name for name, bits in module["ports"].items() if bits["direction"] == "input"}

    gates = {}
    for name, item in cells.items():
        if item["type"] == cell:
            gates[name.rsplit(".", 1)[0]] = name
    if not gates:
        raise TableError(f"{path}: no {cell} cell, so no clock gate was elaborated")
    macros = {item["type"] for item in cells.values() if item["type"] != cell and not item["type"].startswith("$")}

    # Trace each input clock back through buffers to a gate or a port
    cell_gate = {name: gate for gate, name in gates.items()}
    result = {}
    for gate, name in gates.items():
        entry = Gate(gate)
        bit = cells[name]["connections"]["CLK"][0]
        while entry.parent is None:
            if bit in ports:
                entry.parent = ports[bit]
            elif bit in drivers and drivers[bit][0] in cell_gate:
                entry.parent = cell_gate[drivers[bit][0]]
            elif bit in drivers and cells[drivers[bit][0]]["type"] in BUFFER_TYPES:
                bit = cells[drivers[bit][0]]["connections"]["A"][0]
            else:
                raise TableError(f"{gate}: input clock comes from neither a port, a gate nor a buffer")

        # Follow the gated clock through buffers to registers, macro pins and gates
        pending = [cells[name]["connections"]["GCLK"][0]]
        while pending:
            bit = pending.pop()
            for load, port in loads.get(bit, []):
                kind = cells[load]["type"]
                if kind in IGNORED_TYPES:
                    continue
                if kind in BUFFER_TYPES:
                    pending.extend(cells[load]["connections"]["Y"])
                elif kind == cell and port == "CLK":
                    entry.children.append(load.rsplit(".", 1)[0])
                elif FLOP_TYPE.match(kind) and port == "CLK":
                    entry.registers += len(cells[load]["connections"]["Q"])
                elif kind in macros:
                    entry.macro_pins.append((load, kind, port))
                else:
                    entry.other.append(f"{kind} {load} {port}")
        result[gate] = entry
    say(f"{len(result)} gates, {sum(gate.registers for gate in result.values())} registers behind them")
    return result, cells


# Source file of the module that holds each gate
def gate_files(cells):
    files = defaultdict(set)
    for name, item in cells.items():
        source = item.get("attributes", {}).get("src")
        if not source:
            continue
        if "hdlname" in item["attributes"]:
            words = item["attributes"]["hdlname"].split(" ")
        else:
            match = re.fullmatch(r"\$[a-z_]+\$(.+?)(\$\d+)?", name)
            if not match:
                continue
            words = match.group(1).split(".")
        if len(words) > 1:
            files[".".join(words[:-1])].add(source.split(":")[0])
    return files


def blank_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def balanced(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise TableError("unbalanced parentheses")


def block_labels(text, end):
    stack = []
    for match in re.finditer(r"\b(begin|end)\b(\s*:\s*(\w+))?", text[:end]):
        if match.group(1) == "begin":
            stack.append(match.group(3))
        elif stack:
            stack.pop()
    return stack


# Clock gate instances of one source file, with their enables
def source_gates(path):
    text = blank_comments(Path(path).read_text())
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        raise TableError(f"{path}: no module")
    found = []
    for match in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", text):
        line = text.count("\n", 0, match.start()) + 1
        try:
            ports = balanced(text, match.end())
            enable = re.search(r"\.enable\s*\(", ports)
            if not enable:
                raise TableError("no enable connection")
            expression = " ".join(balanced(ports, enable.end()).split())
        except TableError as error:
            raise TableError(f"{path}:{line}: {match.group(1)}: {error}") from error

        # Show the right-hand side of a plain enable wire assigned in the same file
        if re.fullmatch(r"\w+", expression):
            assign = re.search(rf"\bassign\s+{expression}\s*=\s*([^;]+);", text)
            if assign:
                expression = f"{expression} = {' '.join(assign.group(1).split())}"
        found.append({"module": module.group(1), "instance": match.group(1), "enable": expression,
                      "labels": block_labels(text, match.start()), "source": f"{path}:{line}"})
    return found


def labels_match(labels, scopes):
    if len(labels) > len(scopes):
        return False
    tail = scopes[len(scopes) - len(labels):]
    return all(label == scope if label else re.fullmatch(r"genblk\d+", scope) for label, scope in zip(labels, tail))


def attach_sources(gates, cells, sources):
    files = gate_files(cells)
    cache = {}
    used = set()
    for gate in gates.values():
        scope = gate.path.rsplit(".", 1)[0]
        while scope not in files and "." in scope:
            scope = scope.rsplit(".", 1)[0]
        found = files.get(scope, set())
        if len(found) != 1:
            raise TableError(f"{gate.path}: the module around it can't be told from the elaboration ({found})")
        path = next(iter(found))
        if path not in sources:
            raise TableError(f"{gate.path}: {path} is not in the file list")
        if path not in cache:
            cache[path] = source_gates(path)
        name = gate.path.rsplit(".", 1)[1]
        scopes = [re.sub(r"\[\d+\]$", "", part) for part in gate.path.split(".")[:-1]]
        matches = [item for item in cache[path] if item["instance"] == name and labels_match(item["labels"], scopes)]
        longest = max((len(item["labels"]) for item in matches), default=-1)
        matches = [item for item in matches if len(item["labels"]) == longest]
        if len(matches) != 1:
            raise TableError(f"{gate.path}: {len(matches)} clock_gate instances named {name} in {path} match it")
        gate.module = matches[0]["module"]
        gate.enable = matches[0]["enable"]
        gate.source = matches[0]["source"]
        used.add(matches[0]["source"])

    # Name source gates that no elaborated instance reached
    for path, items in sorted(cache.items()):
        for item in items:
            if item["source"] not in used:
                say(f"note: {item['source']} {item['instance']} is not elaborated")
    for path in sources:
        if path not in cache and re.search(r"\bclock_gate\s+\w+\s*\(", blank_comments(Path(path).read_text())):
            say(f"note: {path} holds clock gates that are not elaborated")


# Sinks from a synthesized netlist, which replace those of the RTL
def netlist_is_current(netlist, sources):
    stamp = Path(netlist).parent / "inputs.sha256"
    if not stamp.exists():
        say(f"note: {netlist} has no inputs.sha256 beside it, so its age is unchecked")
        return
    recorded = {}
    for line in stamp.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            recorded[words[1]] = words[0]
    for path in sources:
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        found = [value for name, value in recorded.items() if name == path or name.endswith("/" + path)]
        if not found:
            raise TableError(f"{stamp} does not list {path}, so the netlist predates it: synthesize again, or count "
                             "on the RTL with GATE_NETLIST set empty")
        if digest not in found:
            raise TableError(f"{netlist} was synthesized from another {path}: synthesize again, or count on the RTL "
                             "with GATE_NETLIST set empty")


def read_netlist_sinks(netlist, top, cell, gates, macros):
    say(f"reading {netlist}")
    directions = signoff_netlist.read_directions(signoff_netlist.kit_lefs())
    text = Path(netlist).read_text()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.S | re.M)}
    if top not in modules:
        raise TableError(f"{netlist}: no module {top}")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", re.S)

    # Read each module once and walk the hierarchy from the top
    found = {}
    pending = [(top, "")]
    while pending:
        name, prefix = pending.pop()
        instances = {}
        for master, instance, pins in statement.findall(modules[name]):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            instance = prefix + instance.strip().lstrip("\\")
            if master in modules:
                pending.append((master, instance + "."))
                continue
            if master not in directions:
                raise TableError(f"{netlist}: {instance} has master {master}, which no LEF defines")
            nets = {}
            for pin, value in connection.findall(pins):
                names = signoff_netlist.net_names(value)
                if len(names) == 1:
                    nets[pin] = names[0]
            instances[instance] = (master, nets)
        loads = defaultdict(list)
        for instance, (master, nets) in instances.items():
            for pin, net in nets.items():
                if directions[master].get(pin) == "INPUT":
                    loads[net].append((instance, master, pin))
        for instance, (master, nets) in instances.items():
            if master != cell:
                continue
            entry = Gate(instance.rsplit(".", 1)[0])
            queue = [nets["GCLK"]]
            while queue:
                for load, kind, pin in loads.get(queue.pop(), []):
                    if NETLIST_BUFFER.match(kind):
                        queue.extend(net for out, net in instances[load][1].items()
                                     if directions[kind].get(out) == "OUTPUT")
                    elif kind == cell and pin == "CLK":
                        entry.children.append(load.rsplit(".", 1)[0])
                    elif NETLIST_FLOP.match(kind) and pin == "CLK":
                        entry.registers += 1
                    elif kind in macros:
                        entry.macro_pins.append((load, kind, pin))
                    else:
                        entry.other.append(f"{kind} {load} {pin}")
            found[entry.path] = entry

    # Every gate of the RTL must be in the netlist, and no other
    missing = sorted(set(gates) - set(found))
    extra = sorted(set(found) - set(gates))
    if missing or extra:
        raise TableError(f"{netlist}: {len(missing)} gates of the RTL missing ({', '.join(missing[:3])}), "
                         f"{len(extra)} not in the RTL ({', '.join(extra[:3])})")
    for path, entry in found.items():
        gates[path].registers = entry.registers
        gates[path].macro_pins = entry.macro_pins
        gates[path].other = entry.other
        if sorted(entry.children) != sorted(gates[path].children):
            raise TableError(f"{path}: drives other gates in the netlist than in the RTL")
    say(f"{len(found)} gates, {sum(gate.registers for gate in found.values())} registers behind them in the netlist")


# Edge counts of one run
def read_counts(run, log, dut, gates):
    say(f"reading the {run} run, {log}")
    if not Path(log).exists():
        raise TableError(f"{log}: no log of the {run} run")
    counts = {}
    passed = False
    for number, line in enumerate(Path(log).read_text().splitlines(), 1):
        if line == PASS_LINES[run]:
            passed = True
        if not line.startswith("clock_gate_probe:"):
            continue
        match = PROBE_LINE.match(line)
        if not match or not match.group(1).startswith(dut + "."):
            raise TableError(f"{log}:{number}: this line can't be parsed: {line}")
        path = match.group(1)[len(dut) + 1:]
        if path in counts:
            raise TableError(f"{log}:{number}: a second count of {path}")
        counts[path] = (match.group(2),) + tuple(int(value) for value in match.group(3, 4, 5))
    if not passed:
        raise TableError(f"{log}: the {run} run has no line {PASS_LINES[run]}")
    missing = sorted(set(gates) - set(counts))
    if missing:
        raise TableError(f"{log}: no count of {len(missing)} gates, {', '.join(missing[:5])}")
    extra = sorted(set(counts) - set(gates))
    if extra:
        raise TableError(f"{log}: counts of {len(extra)} gates that the RTL does not hold, {', '.join(extra[:5])}")

    # Check the counts against the clock structure
    for path, gate in gates.items():
        domain, clock, gated, free = counts[path]
        root = gate
        while root.parent in gates:
            root = gates[root.parent]
        if domain != root.parent:
            raise TableError(f"{path}: counted on {domain}, but its clock comes from {root.parent}")
        if gated > clock:
            raise TableError(f"{path}: {gated} gated edges from {clock} input edges in the {run} run")
        expected = counts[gate.parent][2] if gate.parent in gates else free
        if clock != expected:
            raise TableError(f"{path}: {clock} input edges in the {run} run, but its clock {gate.parent} gave "
                             f"{expected}")
        gate.counts[run] = (clock, gated, free)
    cycles = {domain: free for domain, clock, gated, free in counts.values()}
    say(f"{run}: {len(counts)} gates counted over " + " and ".join(f"{cycles[domain]} {domain} cycles"
                                                                   for domain in sorted(cycles)))


def classify(gates):
    for gate in gates.values():
        key = (gate.module, gate.path.rsplit(".", 1)[1])
        if key in ROOT_GATES:
            gate.group = "root"
        elif gate.macro_pins:
            gate.group = "macro"
        elif key in UNIT_GATES:
            gate.group = "unit"
        elif gates_root(gates, gate) == "fab_clk":
            gate.group = "ahb"
        else:
            gate.group = "bank"
    for key in ROOT_GATES | UNIT_GATES:
        if not any((gate.module, gate.path.rsplit(".", 1)[1]) == key for gate in gates.values()):
            raise TableError(f"no gate {key[1]} in module {key[0]}")


def gates_root(gates, gate):
    while gate.parent in gates:
        gate = gates[gate.parent]
    return gate.parent


# Rows of the table, one for each gate or array of gates
def array_key(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def index_text(values):
    values = sorted(values)
    if values == list(range(values[0], values[-1] + 1)):
        return f"{values[0]}:{values[-1]}" if len(values) > 1 else str(values[0])
    return ",".join(str(value) for value in values)


def array_name(key, paths):
    indices = [[int(value) for value in re.findall(r"\[(\d+)\]", path)] for path in paths]
    parts = key.split("[*]")
    text = parts[0]
    for position, part in enumerate(parts[1:]):
        text += f"[{index_text({item[position] for item in indices})}]" + part
    return text


def share_text(values):
    def one(value):
        if value == 0:
            return "0"
        if value < 0.0005:
            return "< 0.1"
        return f"{100 * value:.1f}"
    values = sorted(values)
    if not values:
        return "no input edge"
    if one(values[0]) == one(values[-1]) or one(values[-1]) == "< 0.1":
        return f"{one(values[-1])} %"
    return f"{one(values[0])} to {one(values[-1])} %"


def count_text(values, noun):
    low, high = min(values), max(values)
    if low == high:
        return f"{low:,} {noun}{'' if low == 1 else 's'}"
    return f"{low:,} to {high:,} {noun}s"


def sinks_text(members):
    words = []
    many = len(members) > 1
    registers = [gate.registers for gate in members]
    if max(registers) > 0:
        words.append(count_text(registers, "register"))
    pins = {(load.rsplit(".", 1)[1], kind, pin) for gate in members for load, kind, pin in gate.macro_pins}
    for name, kind, pin in sorted(pins):
        words.append(f"pin ``{pin}`` of ``{name}`` ({kind})")
    children = [len(gate.children) for gate in members]
    if max(children) > 0:
        words.append(count_text(children, "gate"))
    others = [len(gate.other) for gate in members]
    if max(others) > 0:
        words.append(count_text(others, "other load"))
    if not words:
        return "nothing"
    text = words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]
    return f"{text} per gate" if many else text


def rows(gates, runs):
    arrays = defaultdict(list)
    for gate in gates.values():
        arrays[(gate.group, array_key(gate.path))].append(gate)
    result = []
    for (group, key), members in sorted(arrays.items()):
        members.sort(key=lambda gate: [int(value) for value in re.findall(r"\[(\d+)\]", gate.path)])
        first = members[0]
        parents = {array_key(gate.parent) for gate in members}
        if len(parents) != 1:
            raise TableError(f"{key}: the gates of one array take different clocks")
        parent = first.parent if first.parent not in gates else array_name(
            parents.pop(), [gate.parent for gate in members])
        enables = {gate.enable for gate in members}
        if len(enables) != 1:
            raise TableError(f"{key}: the gates of one array have different enables")
        shares = {}
        for run in runs:
            shares[run] = share_text([gate.counts[run][1] / gate.counts[run][0]
                                      for gate in members if gate.counts[run][0] > 0])
        result.append({"group": group, "gate": array_name(key, [gate.path for gate in members]),
                       "count": len(members), "module": first.module, "clock": parent,
                       "sinks": sinks_text(members), "enable": first.enable, "shares": shares})
    return result


def free_share(gate, run):
    clock, gated, free = gate.counts[run]
    return gated / free if free else 0.0


# Document
def commit_text(sources):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + sources, capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "a tree outside git"
    return f"commit {commit}" + (" with uncommitted RTL changes" if changed else "")


def table(lines, items, runs):
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 30 17 20 21 6 6", "",
              "   * - gate instance", "     - clock in", "     - sinks", "     - enable"]
    lines += [f"     - open on {run}" for run in runs]
    for row in items:
        name = f"``{row['gate']}`` in ``{row['module']}``"
        if row["count"] > 1:
            name += f", {row['count']} gates"
        lines += [f"   * - {name}", f"     - ``{row['clock']}``", f"     - {row['sinks']}",
                  f"     - ``{row['enable']}``"]
        lines += [f"     - {row['shares'][run]}" for run in runs]
    lines.append("")


def write_document(out, gates, runs, idle, provenance, sink_source):
    items = rows(gates, runs)
    root = next(gate for gate in gates.values() if gate.group == "root")
    macros = [gate for gate in gates.values() if gate.group == "macro"]
    peak, photo = (sum(free_share(gate, run) for gate in macros) for run in runs)
    root_idle = root.counts[idle]
    open_idle = [gate for gate in gates.values() if gate.counts[idle][1] > 0]
    idle_text = "no gate passed an edge" if not open_idle else (
        f"{len(open_idle)} of the {len(gates)} gates passed edges")
    paragraphs = [
        f"The block has {len(gates)} clock gates, each an instance of ``clock_gate``, which holds the kit's "
        "integrated clock gate with ``scan_en`` as its test enable. The tables below give, for every gate, the "
        "clock that it takes, the registers or macro clock pin that it drives, its enable as written in the RTL, "
        "and the share of its input clock's rising edges that it passed on the peak and photo workloads.",
        f"Sinks are counted {sink_source}. A register counts once for each bit, and only at the gate that drives "
        "its clock pin directly or through buffers, so the registers behind an inner gate count at the inner gate "
        "alone. An array of gates that differ only in their index takes one row, with the sinks of each gate and "
        "the range of their shares.",
        "The counts cover every rising edge of the domain's free-running clock (``eng_clk`` in the switched "
        "domain, ``fab_clk`` in the always-on domain) from the first edge after the domain's synchronized reset "
        "releases to the end of the run. A gate behind another gate sees only the edges that the outer gate "
        "passes, so its share of the free-running clock is the product of the shares along its chain.",
        f"The root gate passed {share_text([free_share(root, runs[0])])} of the ``eng_clk`` edges on the peak "
        f"workload and {share_text([free_share(root, runs[1])])} on the photo workload. With the engine powered, "
        f"out of reset and without an image, it passed {root_idle[1]} of {root_idle[2]:,} edges, and {idle_text} "
        f"in those cycles. The {len(macros)} macro clock pins received {peak:.2f} edges per ``eng_clk`` cycle "
        f"between them on the peak workload and {photo:.2f} on the photo workload.",
    ]
    lines = [f".. Written by make gate-table from {provenance}, with the +test=peak and +test=photo runs",
             ".. of tb/match_engine_tb.sv (seed 1) on the RTL. Edit scripts/gate_table.py rather than this file.",
             "", "Clock gates", "===========", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 79, break_on_hyphens=False) + [""]
    for group, title, text in GROUPS:
        chosen = [row for row in items if row["group"] == group]
        if not chosen:
            continue
        lines += [title, "-" * len(title), ""] + textwrap.wrap(text, 79, break_on_hyphens=False) + [""]
        table(lines, chosen, runs)
    temporary = Path(str(out) + ".new")
    temporary.write_text("\n".join(lines))
    temporary.replace(out)
    say(f"wrote {out}, {len(items)} rows")


def write_counts(out, gates, runs):
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "group", "module", "clock_in", "registers", "macro_pins", "gates", "run",
                         "clock_edges", "gated_edges", "free_edges"])
        for path in sorted(gates):
            gate = gates[path]
            for run in runs:
                writer.writerow([path, gate.group, gate.module, gate.parent, gate.registers, len(gate.macro_pins),
                                 len(gate.children), run, *gate.counts[run]])
    say(f"wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="Write the clock gate table from the RTL and the bench's counts")
    parser.add_argument("--elaborated", required=True, help="flattened RTL as JSON")
    parser.add_argument("--filelist", required=True)
    parser.add_argument("--top", default="match_engine")
    parser.add_argument("--cell", required=True, help="kit clock gate cell inside clock_gate")
    parser.add_argument("--netlist", default="", help="synthesized netlist to count the sinks on")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=LOG", help="peak and photo runs")
    parser.add_argument("--idle", required=True, metavar="LOG", help="run of the power state bench in idle")
    parser.add_argument("--idle-cycles", type=int, required=True)
    parser.add_argument("--dut", default="match_engine_tb.dut")
    parser.add_argument("--idle-dut", default="power_state_tb.dut")
    parser.add_argument("--counts", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sources = [line.split("//")[0].strip() for line in Path(arguments.filelist).read_text().splitlines()]
        sources = [path for path in sources if path and not path.startswith(("+", "#"))]
        runs = dict(item.split("=", 1) for item in arguments.run)
        if sorted(runs) != ["peak", "photo"]:
            raise TableError(f"runs {sorted(runs)}, peak and photo wanted")

        gates, cells = read_elaboration(arguments.elaborated, arguments.top, arguments.cell)
        for run in ("peak", "photo"):
            read_counts(run, runs[run], arguments.dut, gates)
        read_counts("idle", arguments.idle, arguments.idle_dut, gates)
        attach_sources(gates, cells, sources)
        sink_source = ("on the elaborated RTL, so they can include register bits that synthesis removes "
                       "because nothing reads them or they never change")
        if arguments.netlist:
            netlist_is_current(arguments.netlist, sources)
            macros = {kind for gate in gates.values() for _, kind, _ in gate.macro_pins}
            read_netlist_sinks(arguments.netlist, arguments.top, arguments.cell, gates, macros)
            sink_source = "in the synthesized netlist"
        for gate in gates.values():
            for other in gate.other[:3]:
                say(f"note: {gate.path} also drives {other}")

        classify(gates)
        root = next(gate for gate in gates.values() if gate.group == "root")
        if abs(root.counts["idle"][2] - arguments.idle_cycles) > 1:
            raise TableError(f"the idle run counted {root.counts['idle'][2]} cycles, {arguments.idle_cycles} wanted")

        for run in ("peak", "photo", "idle"):
            macro_sum = sum(free_share(gate, run) for gate in gates.values() if gate.group == "macro")
            say(f"{run}: root gate open {100 * free_share(root, run):.2f} % of eng_clk cycles, macro pins "
                f"{macro_sum:.3f} edges per cycle between them")
        write_counts(arguments.counts, gates, ["peak", "photo", "idle"])
        write_document(arguments.out, gates, ["peak", "photo"], "idle", commit_text(sources), sink_source)
    except (TableError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
