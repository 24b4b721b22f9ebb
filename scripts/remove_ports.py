#!/usr/bin/env python3
# ============================================================================
# remove_ports.py             Top outputs of a netlist turned into wires
# ============================================================================
"""usage: remove_ports.py NETLIST COPY PORT...

Writes a copy of a flat gate netlist in which the named outputs of its first
module are no longer ports. Their nets stay, with the logic that drives them.
"""

import re
import sys


def remove_port(text, port):
    header = re.search(r"\bmodule\s+[A-Za-z_][\w$]*\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is not in the port list of the module")
    names.remove(port)
    port_list = ",\n    ".join(names)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    # Some writers declare a port's net a second time as a wire
    width = r"(?:\[[^\]]*\]\s*)?"
    output = re.compile(rf"^([ \t]*)output\s+(?:wire\s+)?({width}){re.escape(port)}\s*;", re.M)
    wire = re.compile(rf"^[ \t]*wire\s+{width}{re.escape(port)}\s*;", re.M)
    if len(output.findall(text)) != 1:
        sys.exit(f"{port} has no single output declaration")
    if wire.search(text):
        return output.sub("", text)
    return output.sub(rf"\1wire \2{port};", text)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    for port in ports:
        text = remove_port(text, port)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
