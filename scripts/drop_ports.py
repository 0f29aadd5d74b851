#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    # Find the top module's port list
    module = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\(", text, re.M)
    if not module:
        print(f"drop_ports: no module {arguments.top} in {arguments.netlist}")
        return 1
    end = text.index(");", module.end())
    names = [name.strip() for name in text[module.end():end].split(",")]

    # Take each port out of the list and declare its bits as a wire
    # Only the top's own body is searched, because a netlist that keeps its hierarchy declares ports of the same
    # name in the modules ahead of the top.
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in arguments.ports:
        if port not in names:
            print(f"drop_ports: {arguments.top} has no port {port}")
            return 1
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            print(f"drop_ports: no output declaration of {port}")
            return 1
        print(f"drop_ports: {port} is now an inner wire of {arguments.top}")
    text = text[:module.end()] + ",\n    ".join(names) + body + text[body_end:]
    Path(arguments.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
