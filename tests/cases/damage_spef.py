#!/usr/bin/env python3
# ============================================================================
# damage_spef.py              Faulty parasitics copies for the timing checks
# ============================================================================
"""Write a copy of a SPEF file with the net of one driver pin damaged.

  grow  the net gets the given capacitance more, on its driver's node
  drop  the net is left out of the file
"""

import argparse
import re
import sys


def read_name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if line.startswith("*") and " " in line.strip():
                key, value = line.split(None, 1)
                if key[1:].isdigit():
                    names[key] = value.strip()
                    continue
            if line.strip():
                break
    return names


def plain(name, names):
    """Design name of a SPEF name, with the map applied and escapes removed"""
    return names.get(name, name).replace("\\", "")


def find_net(lines, driver, names):
    """(first, last) line index of the D_NET whose driver is INSTANCE:PIN"""
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line.startswith("*END"):
            start = None
        elif start is not None and line.startswith(("*I ", "*P ")):
            fields = line.split()
            if fields[2] != "O":
                continue
            node = fields[1]
            if ":" in node:
                instance, pin = node.rsplit(":", 1)
                node = plain(instance, names) + ":" + pin
            else:
                node = plain(node, names)
            if node == driver:
                end = index
                while not lines[end].startswith("*END"):
                    end += 1
                return start, end
    sys.exit("no net in the file is driven by %s" % driver)


def grow(lines, first, last, capacitance):
    header = lines[first].split()
    header[2] = "%g" % (float(header[2]) + capacitance)
    lines[first] = " ".join(header) + "\n"
    for index in range(first, last):
        if lines[index].startswith("*CAP"):
            fields = lines[index + 1].split()
            if len(fields) != 3:
                sys.exit("the first capacitance of the net is a coupling")
            fields[2] = "%g" % (float(fields[2]) + capacitance)
            lines[index + 1] = " ".join(fields) + "\n"
            return
    sys.exit("the net has no *CAP section")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=("grow", "drop"))
    parser.add_argument("driver", help="driver pin of the net, INSTANCE:PIN or a port")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--capacitance", type=float, default=1.0,
                        help="capacitance added, in the file's C_UNIT")
    arguments = parser.parse_args()

    with open(arguments.input) as stream:
        lines = stream.readlines()
    if not any(re.match(r"\*C_UNIT\s", line) for line in lines[:40]):
        sys.exit("%s has no C_UNIT in its header" % arguments.input)
    names = read_name_map(lines)
    first, last = find_net(lines, arguments.driver, names)

    if arguments.fault == "grow":
        grow(lines, first, last, arguments.capacitance)
        print("%s: net %s grown by %g" % (arguments.output, lines[first].split()[1],
                                          arguments.capacitance))
    else:
        print("%s: net %s left out" % (arguments.output, lines[first].split()[1]))
        del lines[first:last + 1]

    with open(arguments.output, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
