# ============================================================================
# ir_map.py                   IR drop map pictures with scale and labels
# ============================================================================

import struct
import zlib

import numpy

# ---------------------------------------------------------------- font
# 5 x 7 glyphs, one row a number, the leftmost pixel in bit 4
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    "A": (14, 17, 17, 17, 31, 17, 17), "D": (28, 18, 17, 17, 17, 18, 28),
    "S": (15, 16, 16, 14, 1, 1, 30), "V": (17, 17, 17, 17, 17, 10, 4),
    "a": (0, 0, 14, 1, 15, 17, 15), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14),
    "g": (0, 0, 15, 17, 15, 1, 14), "i": (4, 0, 12, 4, 4, 4, 14),
    "l": (12, 4, 4, 4, 4, 4, 14), "m": (0, 0, 26, 21, 21, 17, 17),
    "o": (0, 0, 14, 17, 17, 17, 14), "p": (0, 0, 30, 17, 30, 16, 16),
    "r": (0, 0, 22, 25, 16, 16, 16), "s": (0, 0, 14, 16, 14, 1, 30),
    "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10),
    "x": (0, 0, 17, 10, 4, 10, 17), "y": (0, 0, 17, 17, 15, 1, 14),
    "k": (16, 16, 18, 20, 24, 20, 18), "n": (0, 0, 22, 25, 17, 17, 17),
    "f": (6, 9, 8, 28, 8, 8, 8), "h": (16, 16, 22, 25, 17, 17, 17),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "b": (16, 16, 22, 25, 17, 17, 30), "j": (2, 0, 6, 2, 2, 18, 12),
    "q": (0, 0, 13, 19, 15, 1, 1), "z": (0, 0, 31, 2, 4, 8, 31),
    "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "K": (17, 18, 20, 24, 20, 18, 17),
    "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17),
    "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "R": (30, 17, 17, 30, 20, 18, 17),
    "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "/": (1, 1, 2, 4, 8, 16, 16),
    "+": (0, 4, 4, 31, 4, 4, 0), "=": (0, 0, 31, 0, 31, 0, 0),
    "-": (0, 0, 0, 31, 0, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31),
    ">": (8, 4, 2, 1, 2, 4, 8), ":": (0, 12, 12, 0, 12, 12, 0),
}

# ---------------------------------------------------------------- colours
# Blue through green and yellow to red over 0 to the limit; over the limit
# is magenta, and a tile without a node of the rail is grey.
STOPS = numpy.array([
    [0.00, 20, 20, 120],
    [0.20, 30, 90, 220],
    [0.40, 40, 190, 220],
    [0.60, 90, 200, 70],
    [0.80, 240, 220, 40],
    [1.00, 220, 40, 30],
])
OVER  = (255, 0, 255)
EMPTY = (70, 70, 70)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colours(level):
    level = numpy.clip(level, 0.0, 1.0)
    return numpy.stack([numpy.interp(level, STOPS[:, 0], STOPS[:, channel])
                        for channel in (1, 2, 3)], axis=-1)


# ---------------------------------------------------------------- canvas
class Canvas:
    def __init__(self, width, height, background=WHITE):
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.uint8)
        self.pixels[:, :] = background

    def fill(self, x1, y1, x2, y2, colour):
        height, width, _ = self.pixels.shape
        x1, x2 = max(0, int(x1)), min(width, int(x2))
        y1, y2 = max(0, int(y1)), min(height, int(y2))
        if x1 < x2 and y1 < y2:
            self.pixels[y1:y2, x1:x2] = colour

    def frame(self, x1, y1, x2, y2, colour, thickness=1):
        self.fill(x1, y1, x2, y1 + thickness, colour)
        self.fill(x1, y2 - thickness, x2, y2, colour)
        self.fill(x1, y1, x1 + thickness, y2, colour)
        self.fill(x2 - thickness, y1, x2, y2, colour)

    def text(self, x, y, string, colour=BLACK, scale=2):
        for character in string:
            rows = GLYPHS.get(character)
            if rows is None:
                raise ValueError(f"no glyph for {character!r}")
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (16 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def label(self, x, y, string, scale=2):
        for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
            self.text(x + dx, y + dy, string, BLACK, scale)
        self.text(x, y, string, WHITE, scale)

    def write(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n")
            picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            picture.write(chunk(b"IEND", b""))


# ---------------------------------------------------------------- map
# tiles holds the worst drop of each tile in mV (row 0 at the south edge),
# or a negative value where the rail has no node. Places are in um, and the
# first tile starts at origin.
def rail_map(path, title, tiles, origin, tile_um, limit_mv, slices, arrays, worst_xy, rail):
    rows, columns = tiles.shape
    step = 5
    left, top, bar_gap, bar_width = 20, 60, 30, 24
    map_w, map_h = columns * step, rows * step
    canvas = Canvas(left + map_w + bar_gap + bar_width + 110, top + map_h + 30)
    canvas.text(left, 16, title)

    # tiles
    image = numpy.empty((rows, columns, 3))
    image[:] = EMPTY
    has_node = tiles >= 0
    image[has_node] = colours(tiles[has_node] / limit_mv)
    image[tiles > limit_mv] = OVER
    image = numpy.repeat(numpy.repeat(image[::-1], step, axis=0), step, axis=1)
    canvas.pixels[top:top + map_h, left:left + map_w] = image.astype(numpy.uint8)
    canvas.frame(left - 1, top - 1, left + map_w + 1, top + map_h + 1, BLACK)

    def to_pixel(x_um, y_um):
        return (left + (x_um - origin[0]) / tile_um * step,
                top + map_h - (y_um - origin[1]) / tile_um * step)

    # slice outlines
    for name, (x1, y1, x2, y2) in slices:
        px1, py2 = to_pixel(x1, y1)
        px2, py1 = to_pixel(x2, y2)
        canvas.frame(px1, py1, px2, py2, WHITE, 2)
        canvas.label(px1 + 8, py1 + 8, name)

    # via arrays: the rail's own filled, the other rail's framed
    for label, net, (x1, y1, x2, y2) in arrays:
        px1, py2 = to_pixel(x1, y1)
        px2, py1 = to_pixel(x2, y2)
        if net == rail:
            canvas.fill(px1, py1, px2, py2, WHITE)
            canvas.frame(px1, py1, px2, py2, BLACK, 2)
        else:
            canvas.frame(px1, py1, px2, py2, BLACK, 2)
            canvas.frame(px1 + 2, py1 + 2, px2 - 2, py2 - 2, WHITE, 1)
        canvas.label(px1, py1 - 20, label)

    # worst node
    wx, wy = to_pixel(*worst_xy)
    for colour, half, thick in ((WHITE, 9, 5), (BLACK, 8, 3)):
        canvas.fill(wx - half, wy - thick // 2, wx + half + 1, wy + thick // 2 + 1, colour)
        canvas.fill(wx - thick // 2, wy - half, wx + thick // 2 + 1, wy + half + 1, colour)

    # colour scale in mV
    bar_x = left + map_w + bar_gap
    levels = numpy.linspace(1.0, 0.0, map_h)[:, None]
    canvas.pixels[top:top + map_h, bar_x:bar_x + bar_width] = \
        numpy.repeat(colours(levels), bar_width, axis=1).astype(numpy.uint8)
    canvas.frame(bar_x - 1, top - 1, bar_x + bar_width + 1, top + map_h + 1, BLACK)
    canvas.fill(bar_x, top - 26, bar_x + bar_width, top - 10, OVER)
    canvas.text(bar_x + bar_width + 6, top - 25, f">{limit_mv:g}")
    ticks = 6
    for tick in range(ticks + 1):
        value = limit_mv * tick / ticks
        y = top + map_h - round(map_h * tick / ticks)
        canvas.fill(bar_x + bar_width, y - 1, bar_x + bar_width + 5, y + 1, BLACK)
        canvas.text(bar_x + bar_width + 8, y - 7, f"{value:g}")
    canvas.text(bar_x, top + map_h + 10, "mV")
    canvas.text(left, top + map_h + 10,
                f"grey: no node of {rail}. filled: arrays of {rail}, framed: arrays of the other rail")
    canvas.write(path)
