#!/usr/bin/env python3
# ============================================================================
# break_netlist.py            Faulty netlist copies for the netlist runs
# ============================================================================
"""Write a copy of a gate-level netlist with one fault.

  scan   the scan data input (SCD) of one scan flop is left open
  reset  the reset of the flop behind an output port is tied inactive
"""

import argparse
import re
import sys

FLOP_CELL = "sg13g2_sdfrbpq_1"
FLOP_CELLS = ("sg13g2_sdfrbpq_", "sg13g2_dfrbpq_", "sg13g2_dfrbp_", "sg13g2_sdfrbp_")
OUTPUT_PINS = ("Q", "X", "Y")
# Non-inverting cells with the one input A, which the walk back from a port
# passes through: buffers and the hold repair's delay cells
BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_dlygate4sd")

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(" + NAME + r")\s*\(", re.MULTILINE)


def pin_pattern(pin):
    """A named connection of one pin, with the net in group 1."""
    return re.compile(r"\.%s\(\s*((?:\\\S+\s|[^()\s])*?)\s*\)" % pin)


def statement_end(text, start):
    end = text.find(");", start)
    if end < 0:
        sys.exit("unterminated instance at offset %d" % start)
    return end + 2


def instances(text):
    """(cell, name, start, end) of every instance statement"""
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        yield cell, match.group(2).strip(), match.start(), statement_end(text, match.end())


def replace_pin(text, start, end, pin, net):
    statement = text[start:end]
    found = pin_pattern(pin).search(statement)
    if not found:
        sys.exit("no %s connection in %s" % (pin, statement.split("(")[0].strip()))
    old = found.group(1).strip()
    statement = statement[:found.start()] + ".%s(%s)" % (pin, net) + statement[found.end():]
    return text[:start] + statement + text[end:], old


def break_scan(text, index):
    flops = [item for item in instances(text) if item[0] == FLOP_CELL]
    if not flops:
        sys.exit("no %s in the netlist, so it has no scan chains" % FLOP_CELL)
    if index is None:
        index = len(flops) // 2
    cell, name, start, end = flops[index % len(flops)]
    text, old = replace_pin(text, start, end, "SCD", "")
    print("scan input of %s (flop %d of %d) left open, was %s" % (name, index, len(flops), old))
    return text


def drivers(text):
    """Each driven net and the instance whose output pin drives it"""
    table = {}
    for item in instances(text):
        statement = text[item[2]:item[3]]
        for pin in OUTPUT_PINS:
            found = pin_pattern(pin).search(statement)
            if found:
                table[found.group(1).strip()] = item
    return table


def drop_reset(text, port):
    table = drivers(text)
    net = port
    while True:
        item = table.get(net)
        if item is None:
            sys.exit("no cell drives %s" % net)
        cell, name, start, end = item
        if cell.startswith(FLOP_CELLS):
            break
        if not cell.startswith(BUFFER_CELLS):
            sys.exit("%s is driven through %s %s, not a buffer or delay cell" % (port, cell, name))
        net = pin_pattern("A").search(text[start:end]).group(1).strip()
    text, old = replace_pin(text, start, end, "RESET_B", "1'b1")
    print("reset of %s, behind %s, tied inactive, was %s" % (name, port, old))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=("scan", "reset"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, help="scan: the flop, in netlist order")
    parser.add_argument("--port", default="m_axis_tvalid", help="reset: the output port")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "scan":
        text = break_scan(text, arguments.index)
    else:
        text = drop_reset(text, arguments.port)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
