#!/usr/bin/env python3
# Faulty copies of the final netlist

import argparse
import re
import sys
from pathlib import Path


def statement(text, name):
    """Find the statement of the cell with this name."""
    match = re.search(rf"^ (\w+) \\?{re.escape(name)} ?\s*\((.*?)\);\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"netlist_faults: no cell {name}")
    return match


def break_chain(text):
    """Disconnect the scan input of a flop in the middle of the back end."""
    names = re.findall(r"^ SDFH\w+ \\(u_core/u_back_end\S+) ", text, re.M)
    if not names:
        raise SystemExit("netlist_faults: no back-end scan flop")
    name = names[len(names) // 2]
    match = statement(text, name)
    changed = re.sub(r",?\s*\.SI\([^()]*\)", "", match.group(0), count=1)
    return text[:match.start()] + changed + text[match.end():], f"scan input of {name} disconnected"


def driver(text, net):
    """Return the name and master of the cell that drives a net, or None for a port."""
    match = re.search(rf"^ (\w+) \\?(\S+)\s*\((?:(?!\);)[^;])*?\.(?:Y|QN|Q|CON|SN)\({re.escape(net)}\)", text, re.M)
    return (match.group(2), match.group(1)) if match else None


def source_side(text, net):
    """Follow a net back through buffers and inverters to the group, u_core or u_aon, of its first other cell."""
    for _ in range(8):
        found = driver(text, net)
        if found is None:
            return "port"
        name, master = found
        if name.startswith("u_core/"):
            return "u_core"
        if not re.match(r"(BUF|INV|HB)", master):
            return "u_aon" if name.startswith("u_aon/") else "top"
        net = re.search(r"\.A\(([^()]*)\)", statement(text, name).group(0)).group(1)
    raise SystemExit(f"netlist_faults: no end to the buffers behind {net}")


def enable_pin(text, name):
    """Return the input pin of a clamp gate that takes the enable, and the net on it.

    Repair may swap the inputs of an AND gate, so the data input is told by its source in u_core, and the
    enable is the other one."""
    match = statement(text, name)
    pins = dict(re.findall(r"\.([AB])\(([^()]*)\)", match.group(0)))
    if set(pins) != {"A", "B"}:
        raise SystemExit(f"netlist_faults: {name} has no A and B inputs")
    sides = {pin: source_side(text, net) for pin, net in pins.items()}
    data = [pin for pin, side in sides.items() if side == "u_core"]
    if len(data) != 1:
        raise SystemExit(f"netlist_faults: cannot tell the enable of {name} from its data ({sides})")
    pin = "B" if data[0] == "A" else "A"
    return pin, pins[pin]


def gate_scan_clamps(text):
    """Enable the scan-out clamps from the isolation register itself, without the test_mode override."""
    isolation = re.search(r"^ SDFH\w+ \\(u_aon/u_power_control\.isolation\S+) ", text, re.M)
    if not isolation:
        raise SystemExit("netlist_faults: no isolation register")
    register = statement(text, isolation.group(1))
    enable = re.search(r"\.QN\(([^()]*)\)", register.group(0)).group(1)
    count = 0
    for name in re.findall(r"^ AND2\w+ \\(u_aon/u_scan_out_clamp\S+) ", text, re.M):
        pin, _ = enable_pin(text, name)
        match = statement(text, name)
        changed = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({enable})", match.group(0))
        text = text[:match.start()] + changed + text[match.end():]
        count += 1
    return text, f"{count} scan-out clamps enabled from QN of {isolation.group(1)}"


def remove_clamp(text):
    """Put a buffer in place of the tok_tvalid clamp, fed by its data input."""
    name = "u_aon/u_tok_tvalid_clamp.g_bit[0].u_and"
    pin, _ = enable_pin(text, name)
    match = statement(text, name)
    changed = re.sub(r"^ AND2x\d+_ASAP7_75t_(\w+)", r" BUFx2_ASAP7_75t_\1", match.group(0))
    changed = re.sub(rf"\s*\.{pin}\([^()]*\),?", "", changed)
    changed = re.sub(r"\.B\(", ".A(", changed).replace(",)", ")")
    return text[:match.start()] + changed + text[match.end():], f"clamp {name} replaced by a buffer on its data input"


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}
SEQUENTIAL = re.compile(r"(SDFH|DFF|ICG|fake)")


def drivers(text):
    """Index every net by the cell that drives it, as master, name and pin connections."""
    index = {}
    for match in re.finditer(r"^ (\w+) \\?(\S+)\s*\((.*?)\);\n", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                index[net] = (match.group(1), match.group(2), pins)
    return index


def feeds_back(index, net, own, depth):
    """Tell whether a net depends on the flop output own through at most depth gates."""
    if net == own:
        return True
    if depth == 0 or net not in index:
        return False
    master, _name, pins = index[net]
    if SEQUENTIAL.match(master):
        return False
    return any(feeds_back(index, source, own, depth - 1) for pin, source in pins.items() if pin not in OUTPUT_PINS)


def cut_token_hold(text):
    """Tie the hold term of the tok_tvalid register to a spare tie cell, so that a waiting token is dropped.

    The hold term is the input of the register's D gate that its own QN reaches through the fewest gates, at most six."""
    found = re.search(r"^ SDFH\w+ \\(u_core/\S*\.u_token_output\.main_valid\S*) ", text, re.M)
    tie = re.search(r"^ TIELO\w+ \\u_core/spare_\d+_tie\s*\(\.L\(([^()]*)\)\);", text, re.M)
    if not found or not tie:
        raise SystemExit("netlist_faults: no tok_tvalid register or no spare tie cell in u_core")
    flop = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement(text, found.group(1)).group(0)))
    own = flop["QN"].strip()
    index = drivers(text)
    if flop["D"].strip() not in index:
        raise SystemExit(f"netlist_faults: nothing drives D of {found.group(1)}")
    _master, gate, pins = index[flop["D"].strip()]
    held = set()
    for depth in range(1, 7):
        held = {net for pin, net in pins.items() if pin not in OUTPUT_PINS and feeds_back(index, net, own, depth)}
        if held:
            break
    if len(held) != 1:
        raise SystemExit(f"netlist_faults: {len(held)} inputs of {gate} carry the hold term of {found.group(1)}")

    # Move every pin on the hold term to the tie net
    net = held.pop()
    tied = [pin for pin, source in pins.items() if source == net and pin not in OUTPUT_PINS]
    match = statement(text, gate)
    changed = match.group(0)
    for pin in tied:
        changed = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({tie.group(1)})", changed)
    return (text[:match.start()] + changed + text[match.end():],
            f"pin {', '.join(tied)} of {gate}, the hold term of {found.group(1)}, tied to {tie.group(1).strip()}")


def unscan_config(text):
    """Hold CONFIG in a flop without a scan input and take it out of its chain, as release 1.2's spare flop was."""
    names = re.findall(r"^ SDFH\w+ \\(u_aon/u_ahb_regs\.cache_off\$\S+) ", text, re.M)
    if len(names) != 1:
        raise SystemExit(f"netlist_faults: {len(names)} CONFIG scan flops found")
    name = names[0]
    match = statement(text, name)
    scan_in = re.search(r"\.SI\(([^()]*)\)", match.group(0))
    output = re.search(r"\.QN\(([^()]*)\)", match.group(0))
    if not scan_in or not output:
        raise SystemExit(f"netlist_faults: {name} has no SI or QN")
    changed = re.sub(r",?\s*\.S[EI]\([^()]*\)", "", match.group(0))
    changed = re.sub(r"^ SDFH\w+", " DFFHQNx1_ASAP7_75t_R", changed)
    text = text[:match.start()] + changed + text[match.end():]
    # Follow the output through the buffers and inverter pairs that repair may have put ahead of the next scan input
    nets = [output.group(1).strip()]
    for net in nets:
        for cell in re.finditer(rf"^ (?:BUF|INV|HB)\w+ \S+ +\(\.A\({re.escape(net)} ?\),\s*\.Y\(([^()]*)\)\);", text, re.M):
            if len(nets) < 8 and cell.group(1).strip() not in nets:
                nets.append(cell.group(1).strip())
    found = [net for net in nets if len(re.findall(rf"\.SI\({re.escape(net)} ?\)", text)) == 1]
    if len(found) != 1 or sum(len(re.findall(rf"\.SI\({re.escape(net)} ?\)", text)) for net in nets) != 1:
        raise SystemExit(f"netlist_faults: {name} does not feed exactly one scan input")
    pattern = rf"\.SI\({re.escape(found[0])} ?\)"
    text = re.sub(pattern, lambda _: f".SI({scan_in.group(1)})", text)
    return text, f"{name} made a flop without scan and bypassed in its chain"


FAULTS = {"break_chain": break_chain, "cut_token_hold": cut_token_hold, "gate_scan_clamps": gate_scan_clamps,
          "remove_clamp": remove_clamp, "unscan_config": unscan_config}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    changed, what = FAULTS[arguments.fault](text)
    if changed == text:
        raise SystemExit(f"netlist_faults: {arguments.fault} changed nothing")
    Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.copy).write_text(changed)
    print(f"netlist_faults: {arguments.fault}: {what}, written to {arguments.copy}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
