# ============================================================================
# explicit_vias.py            DEF vias written as plain rectangles
# ============================================================================

# The grid's via arrays name the kit's generate rules, which other copies of
# the technology LEF call differently (viaTop1Array). A reader without the
# rule refuses the whole DEF, so each array is written out as its shapes.

import re
import sys

RULE = re.compile(
    r"^(\s*- (\S+))\s+\+ VIARULE \S+\s+\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)"
    r"\s+\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s*;\s*$"
)


def rect(layer, x1, y1, x2, y2):
    return f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"


def shapes(match):
    (head, _, cut_x, cut_y, bottom, cut, top, space_x, space_y,
     bottom_x, bottom_y, top_x, top_y, rows, cols) = match.groups()
    cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
    rows, cols = int(rows), int(cols)
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    if width % 2 or height % 2:
        sys.exit(f"via {match.group(2)} has an odd array size")
    half_x, half_y = width // 2, height // 2
    lines = [head]
    lines.append(rect(bottom, -half_x - int(bottom_x), -half_y - int(bottom_y),
                      half_x + int(bottom_x), half_y + int(bottom_y)))
    for row in range(rows):
        for col in range(cols):
            x = -half_x + col * (cut_x + space_x)
            y = -half_y + row * (cut_y + space_y)
            lines.append(rect(cut, x, y, x + cut_x, y + cut_y))
    lines.append(rect(top, -half_x - int(top_x), -half_y - int(top_y),
                      half_x + int(top_x), half_y + int(top_y)) + " ;")
    return lines


def main(path):
    with open(path) as source:
        text = source.read().split("\n")
    output = []
    in_vias = False
    rewritten = 0
    for line in text:
        if line.startswith("VIAS "):
            in_vias = True
        elif line.startswith("END VIAS"):
            in_vias = False
        if in_vias and "+ VIARULE" in line:
            match = RULE.match(line)
            if not match:
                sys.exit(f"unread via line: {line.strip()}")
            output.extend(shapes(match))
            rewritten += 1
        else:
            output.append(line)
    with open(path, "w") as target:
        target.write("\n".join(output))
    print(f"{path}: {rewritten} vias written as rectangles")


if __name__ == "__main__":
    main(sys.argv[1])
