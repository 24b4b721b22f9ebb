# ============================================================================
# layout_maps.py              Congestion and clock arrival maps of a layout
# ============================================================================
"""Pictures of a level's global-route congestion and of the clk tree.

    layout_maps.py congestion LEVEL DEF CONGESTION_RPT OUT.png [BLOCK_LEF ...]
    layout_maps.py clock TOP_DEF SLICE_DEF SINKS_TSV OUT.png [BLOCK_LEF ...]

congestion: each gcell that the global router's congestion report names is
drawn with the tracks that it lacks, summed over a tile, over the die with
the outlines of the SRAMs and slices.

clock: the latest arrival of clk at each flop and macro clock pin, from the
flat clock check's list of sinks at the slow corner, drawn at its place in
the top, with the slices' flops at their places inside each copy.

BLOCK_LEF files give the sizes of the macros and of the slice. Each input
must be read whole: a line that is not understood stops the picture.
"""

import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402
from ir_map import BLACK, WHITE, Canvas, colours  # noqa: E402

MAP_WIDTH = 1200
TILE_UM = 10.0


def set_tile(die):
    """Tiles of 5 um steps, about 270 across the die"""
    global TILE_UM
    TILE_UM = max(5.0, 5.0 * round((die[2] - die[0]) / 270 / 5))


# ---------------------------------------------------------------- inputs
def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("no block size in the LEF files given")
    return sizes


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def read_def(path, sizes):
    """Die in um, blocks as (name, x1, y1, x2, y2), and each instance's place."""
    die = None
    units = None
    blocks = []
    places = {}
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if match is None:
                    raise SystemExit(f"{path}: component line not understood: {line.strip()}")
                name, master, x, y, orient = match.groups()
                name = name.replace("\\", "")
                x, y = float(x) / units, float(y) / units
                places[name] = (x, y)
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    blocks.append((name, master, x, y, x + width, y + height))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    die = [value / units for value in die]
    return die, blocks, places


def read_congestion(path):
    """(x1, y1, x2, y2, tracks short) for each gcell of the report"""
    cells = []
    pending = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                pending = None
            elif text.startswith("comment:"):
                match = re.search(r"congestion:(-?\d+)", text)
                if match is None:
                    raise SystemExit(f"{path}: comment not understood: {text}")
                pending = int(match.group(1))
            elif text.startswith("bbox"):
                numbers = [float(n) for n in re.findall(r"-?\d+\.\d+|-?\d+", text)]
                if pending is None or len(numbers) < 4:
                    raise SystemExit(f"{path}: bbox not understood: {text}")
                cells.append((*numbers[:4], pending))
            elif text and not text.startswith("srcs:"):
                raise SystemExit(f"{path}: line not understood: {text}")
    return cells


# ---------------------------------------------------------------- drawing
def draw_map(path, title, die, tiles, limit, unit, blocks, note, empty_white=True):
    rows, columns = tiles.shape
    step = max(1, round(MAP_WIDTH / columns))
    left, top, bar_gap, bar_width = 20, 60, 30, 24
    map_w, map_h = columns * step, rows * step
    canvas = Canvas(left + map_w + bar_gap + bar_width + 110, top + map_h + 40)
    canvas.text(left, 16, title)

    image = numpy.empty((rows, columns, 3))
    image[:] = WHITE if empty_white else (70, 70, 70)
    filled = tiles > 0 if empty_white else ~numpy.isnan(tiles)
    image[filled] = colours(tiles[filled] / limit)
    image = numpy.repeat(numpy.repeat(image[::-1], step, axis=0), step, axis=1)
    canvas.pixels[top:top + map_h, left:left + map_w] = image.astype(numpy.uint8)
    canvas.frame(left - 1, top - 1, left + map_w + 1, top + map_h + 1, BLACK)

    def to_pixel(x_um, y_um):
        return (left + (x_um - die[0]) / TILE_UM * step,
                top + map_h - (y_um - die[1]) / TILE_UM * step)

    for name, master, x1, y1, x2, y2 in blocks:
        px1, py2 = to_pixel(x1, y1)
        px2, py1 = to_pixel(x2, y2)
        canvas.frame(px1, py1, px2, py2, BLACK, 2)
        if master == "stm_slice":
            canvas.label(px1 + 8, py1 + 8, name.replace("_", " "))

    bar_x = left + map_w + bar_gap
    levels = numpy.linspace(1.0, 0.0, map_h)[:, None]
    canvas.pixels[top:top + map_h, bar_x:bar_x + bar_width] = \
        numpy.repeat(colours(levels), bar_width, axis=1).astype(numpy.uint8)
    canvas.frame(bar_x - 1, top - 1, bar_x + bar_width + 1, top + map_h + 1, BLACK)
    ticks = 5
    for tick in range(ticks + 1):
        value = limit * tick / ticks
        y = top + map_h - round(map_h * tick / ticks)
        canvas.fill(bar_x + bar_width, y - 1, bar_x + bar_width + 5, y + 1, BLACK)
        canvas.text(bar_x + bar_width + 8, y - 7, f"{value:g}")
    canvas.text(bar_x, top + map_h + 10, unit)
    canvas.text(left, top + map_h + 10, note)
    canvas.write(path)


def tile_grid(die):
    columns = int(numpy.ceil((die[2] - die[0]) / TILE_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / TILE_UM))
    return rows, columns


def congestion_map(level, def_path, report_path, out, lefs):
    die, blocks, _ = read_def(def_path, block_sizes(lefs))
    cells = read_congestion(report_path)
    set_tile(die)
    rows, columns = tile_grid(die)
    tiles = numpy.zeros((rows, columns))
    for x1, y1, x2, y2, short in cells:
        column = min(columns - 1, int(((x1 + x2) / 2 - die[0]) / TILE_UM))
        row = min(rows - 1, int(((y1 + y2) / 2 - die[1]) / TILE_UM))
        tiles[row, column] += max(short, 0)
    total = sum(max(cell[4], 0) for cell in cells)
    limit = max(4.0, float(numpy.ceil(numpy.percentile(tiles[tiles > 0], 99))))
    draw_map(out, f"{level}: global route congestion report, usage over capacity in each {TILE_UM:g} um tile",
             die, tiles, limit, "tracks", blocks,
             f"{len(cells)} gcells over capacity by {total} in all. red: {limit:g} or more. frames: SRAMs and slices")
    print(f"congestion map {out}: {len(cells)} gcells over capacity by {total}")


def clock_map(top_def, slice_def, sinks_path, out, lefs):
    sizes = block_sizes(lefs)
    die, blocks, top_places = read_def(top_def, sizes)
    _, _, slice_places = read_def(slice_def, sizes)
    origins = {name: (x1, y1) for name, master, x1, y1, _, _ in blocks if master == "stm_slice"}
    set_tile(die)
    rows, columns = tile_grid(die)
    tiles = numpy.full((rows, columns), numpy.nan)
    arrivals = []
    with open(sinks_path) as sinks:
        for line in sinks:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise SystemExit(f"{sinks_path}: line not understood: {line.strip()}")
            pin, arrival = fields[0], float(fields[1])
            instance = pin.rsplit("/", 1)[0]
            if "/" in instance:
                copy, inner = instance.split("/", 1)
                if copy not in origins or inner not in slice_places:
                    raise SystemExit(f"{sinks_path}: no place for {pin}")
                x = origins[copy][0] + slice_places[inner][0]
                y = origins[copy][1] + slice_places[inner][1]
            else:
                if instance not in top_places:
                    raise SystemExit(f"{sinks_path}: no place for {pin}")
                x, y = top_places[instance]
            column = min(columns - 1, int((x - die[0]) / TILE_UM))
            row = min(rows - 1, int((y - die[1]) / TILE_UM))
            if numpy.isnan(tiles[row, column]) or arrival > tiles[row, column]:
                tiles[row, column] = arrival
            arrivals.append(arrival)
    if not arrivals:
        raise SystemExit(f"{sinks_path}: no sinks")
    earliest = min(arrivals)
    shifted = tiles - earliest
    limit = max(0.1, float(numpy.ceil((max(arrivals) - earliest) * 10) / 10))
    draw_map(out, f"clk at flops and macro clock pins, slow corner: latest in each tile, "
                  f"ns after {earliest:.3f}",
             die, shifted, limit, "ns", blocks,
             f"{len(arrivals)} sinks, {earliest:.3f} to {max(arrivals):.3f} ns. "
             "grey: no sink. frames: SRAMs and slices", empty_white=False)
    print(f"clock map {out}: {len(arrivals)} sinks, {earliest:.3f} to {max(arrivals):.3f} ns")


def main(argv):
    if len(argv) >= 5 and argv[0] == "congestion":
        congestion_map(argv[1], argv[2], argv[3], argv[4], argv[5:])
    elif len(argv) >= 5 and argv[0] == "clock":
        clock_map(argv[1], argv[2], argv[3], argv[4], argv[5:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
