#!/usr/bin/env python3
# ============================================================================
# pin_map.py                  Block pin map from the final DEF
# ============================================================================
# usage: pin_map.py DEF [--csv FILE] [--rst-into DOCUMENT] [--source TEXT]

import argparse
import csv
import re
import sys

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
# The generated table replaces the lines between these two in the document
BEGIN = ".. pin map begin"
END = ".. pin map end"


def stop(text):
    print(f"pin_map: {text}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- DEF
# Only the header and the PINS section are read, so the 100 MB of the
# routed DEF after them are never scanned.
def read_pins(path):
    units = None
    die = None
    lines = []
    expected = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                expected = int(line.split()[1])
                break
        else:
            stop(f"{path} has no PINS section")
        for line in stream:
            if line.startswith("END PINS"):
                break
            lines.append(line.rstrip("\n"))
        else:
            stop(f"{path}: the PINS section does not end")
    if units is None or die is None:
        stop(f"{path} lacks UNITS or DIEAREA ahead of PINS")

    pins = []
    for entry in re.split(r"^\s*- ", "\n".join(lines), flags=re.M)[1:]:
        words = entry.split()
        pin = {"name": words[0], "direction": "", "use": "SIGNAL", "shapes": []}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        # One PORT after another, each with its shapes ahead of its place
        for port in re.split(r"\+ PORT\b", entry)[1:] if "+ PORT" in entry else [entry]:
            shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                                r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shapes or not place:
                stop(f"pin {pin['name']}: a port without a layer shape or a place")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                stop(f"pin {pin['name']}: unknown orientation {orient}")
            a, b, c, d = ORIENTATIONS[orient]
            for layer, *corner in shapes:
                xl, yl, xh, yh = (int(value) for value in corner)
                points = [(x0 + a * x + b * y, y0 + c * x + d * y) for x, y in ((xl, yl), (xh, yh))]
                xs = sorted(point[0] for point in points)
                ys = sorted(point[1] for point in points)
                pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins.append(pin)
    if len(pins) != expected:
        stop(f"{path}: PINS gives {expected} pins, {len(pins)} were read")
    return units, die, pins


def edge_of(shape, die):
    _, xl, yl, xh, yh = shape
    if xl <= die[0]:
        return "west"
    if xh >= die[2]:
        return "east"
    if yl <= die[1]:
        return "south"
    if yh >= die[3]:
        return "north"
    return "inside"


# ---------------------------------------------------------------- tables
def write_csv(path, units, die, pins):
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["pin", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um",
                        "height_um"])
        for pin in pins:
            for shape in pin["shapes"]:
                layer, xl, yl, xh, yh = shape
                table.writerow([pin["name"], pin["direction"], pin["use"], edge_of(shape, die), layer,
                                f"{(xl + xh) / 2 / units:.3f}", f"{(yl + yh) / 2 / units:.3f}",
                                f"{(xh - xl) / units:.3f}", f"{(yh - yl) / units:.3f}"])


def bus_rows(units, die, pins):
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        for shape in pin["shapes"]:
            edge = edge_of(shape, die)
            layer, xl, yl, xh, yh = shape
            along = (yl + yh) / 2 if edge in ("west", "east") else (xl + xh) / 2
            group = groups.setdefault((base, edge), {"direction": pin["direction"], "indices": set(),
                                                     "layers": set(), "along": [], "shapes": 0})
            if index is not None:
                group["indices"].add(index)
            group["layers"].add(layer)
            group["along"].append(along / units)
            group["shapes"] += 1
    order = {"north": 0, "west": 1, "south": 2, "east": 3, "inside": 4}
    rows = []
    for (base, edge), group in sorted(groups.items(), key=lambda item: (order[item[0][1]],
                                                                          min(item[1]["along"]))):
        name = base
        if group["indices"]:
            name = f"{base}[{max(group['indices'])}:{min(group['indices'])}]"
            if len(group["indices"]) != max(group["indices"]) - min(group["indices"]) + 1:
                name = f"{base} ({len(group['indices'])} bits)"
        low, high = min(group["along"]), max(group["along"])
        span = f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"
        axis = "y" if edge in ("west", "east") else "x"
        rows.append((name, group["direction"].lower(), edge, ", ".join(sorted(group["layers"])),
                     f"{axis} = {span}", str(group["shapes"])))
    return rows


def rst_table(rows, source):
    header = ("pins", "dir", "edge", "layers", "centres (um)", "shapes")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [BEGIN, f".. generated by scripts/pin_map.py from {source}", "", rule,
             " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines += [rule, "", END]
    return lines


def update_document(path, lines):
    with open(path) as stream:
        text = stream.read().split("\n")
    try:
        first = text.index(BEGIN)
        last = text.index(END)
    except ValueError:
        stop(f"{path} has no '{BEGIN}' and '{END}' lines")
    if last < first:
        stop(f"{path}: '{END}' stands before '{BEGIN}'")
    with open(path, "w") as stream:
        stream.write("\n".join(text[:first] + lines + text[last + 1:]))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Block pin map from the final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--csv")
    parser.add_argument("--rst-into")
    parser.add_argument("--source", help="name of the layout in the generated note")
    arguments = parser.parse_args()
    if not arguments.csv and not arguments.rst_into:
        stop("give --csv, --rst-into or both")

    units, die, pins = read_pins(arguments.def_file)
    if arguments.csv:
        write_csv(arguments.csv, units, die, pins)
    if arguments.rst_into:
        rows = bus_rows(units, die, pins)
        update_document(arguments.rst_into, rst_table(rows, arguments.source or "the final DEF"))
    print(f"pin_map: {len(pins)} pins, {sum(len(pin['shapes']) for pin in pins)} shapes")


if __name__ == "__main__":
    main()
