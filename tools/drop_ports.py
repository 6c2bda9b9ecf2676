#!/usr/bin/env python3
"""Turns output ports of a netlist's top module into plain wires, for an equivalence check without them.

Usage: drop_ports.py NETLIST TOP PORT... > OUT
"""

import re
import sys


def main():
    netlist, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"drop_ports: no module {top} in {netlist}")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\g<1>%s;" % port, body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {top}")
    sys.stdout.write(text[:start.end()] + ", ".join(kept) + body + text[body_end:])


if __name__ == "__main__":
    main()
