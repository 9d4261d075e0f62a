"""Usage: ir_map_png.py VOLTAGES.csv MAP.png SUPPLY_V OUTLINES TITLE

OUTLINES holds one shape a line, in um: "die X0 Y0 X1 Y1", "macro NAME X0 Y0
X1 Y1", "filter X0 Y0 X1 Y1" and "worst X Y".
"""

import csv
import math
import os
import struct
import sys
import zlib

PIXEL_UM = 10.0
ZOOM = 2
TEXT_SCALE = 2
LIMIT_BYTES = 100 * 1024
SHADES = 200

# palette after the shades
EMPTY = SHADES
BLACK = SHADES + 1
WHITE = SHADES + 2
PAPER = SHADES + 3
EXTRA = [(64, 64, 64), (0, 0, 0), (255, 255, 255), (255, 255, 255)]

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "d": "00001 00001 01101 10011 10001 10011 01101",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}


def stop(message):
    print("ir_map_png: " + message)
    sys.exit(1)


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    step = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(round(a + (b - a) * step) for a, b in zip(low, high))


def shade(fraction):
    return min(max(int(fraction * SHADES), 0), SHADES - 1)


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, pixels, comment):
    height = len(pixels)
    width = len(pixels[0])
    palette = [colour((index + 0.5) / SHADES) for index in range(SHADES)] + EXTRA
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"PLTE", bytes(value for rgb in palette for value in rgb)))
        image.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def text_width(text):
    return len(text) * 6 * TEXT_SCALE - TEXT_SCALE


def draw_text(pixels, left, top, text, ink=BLACK):
    for number, letter in enumerate(text):
        if letter not in GLYPHS:
            stop(f"no glyph for {letter!r} in {text!r}")
        for row, bits in enumerate(GLYPHS[letter].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (number * 6 + column) * TEXT_SCALE
                    y = top + row * TEXT_SCALE
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            pixels[y + dy][x + dx] = ink


def draw_box(pixels, x0, y0, x1, y1, ink, dash=0):
    height = len(pixels)
    width = len(pixels[0])
    x0, x1 = max(min(x0, x1), 0), min(max(x0, x1), width - 1)
    y0, y1 = max(min(y0, y1), 0), min(max(y0, y1), height - 1)
    for x in range(x0, x1 + 1):
        if not dash or (x // dash) % 2 == 0:
            pixels[y0][x] = ink
            pixels[y1][x] = ink
    for y in range(y0, y1 + 1):
        if not dash or (y // dash) % 2 == 0:
            pixels[y][x0] = ink
            pixels[y][x1] = ink


def ticks(top):
    # three to six round values from zero up to the worst drop
    for step in (0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0):
        if top / step <= 5:
            return [index * step for index in range(int(top / step + 1e-9) + 1)]
    return [0.0, top]


def read_outlines(path):
    outlines = {"macro": [], "filter": [], "die": None, "worst": None}
    try:
        with open(path) as table:
            for number, line in enumerate(table, start=1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                values = fields[2:] if kind == "macro" else fields[1:]
                expected = 2 if kind == "worst" else 4
                if kind not in outlines or len(values) != expected:
                    stop(f"{path} line {number} is no shape: {line.strip()}")
                box = tuple(float(value) for value in values)
                if kind in ("macro", "filter"):
                    outlines[kind].append(box)
                else:
                    outlines[kind] = box
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if outlines["die"] is None or outlines["worst"] is None:
        stop(f"{path} gives no die or no worst point")
    return outlines


def main():
    if len(sys.argv) != 6:
        stop("usage: ir_map_png.py VOLTAGES.csv MAP.png SUPPLY_V OUTLINES TITLE")
    source, target, title = sys.argv[1], sys.argv[2], sys.argv[5]
    try:
        supply = float(sys.argv[3])
    except ValueError:
        stop(f"supply {sys.argv[3]} is no number")
    outlines = read_outlines(sys.argv[4])
    xmin, ymin, xmax, ymax = outlines["die"]

    drops = []
    try:
        with open(source, newline="") as table:
            rows = csv.reader(table)
            if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                stop(f"{source} does not start with the voltage file header")
            for line, row in enumerate(rows, start=2):
                if len(row) != 6:
                    stop(f"{source} line {line} has {len(row)} fields")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                drops.append((x, y, supply - volts if supply > 0 else volts))
    except (OSError, ValueError) as error:
        stop(f"cannot read {source}: {error}")
    if not drops:
        stop(f"{source} holds no supply pins")

    # Each map pixel shows its worst pin, from blue at no drop to red at the
    # worst drop of the map, so every map has its own scale.
    columns = int((xmax - xmin) / PIXEL_UM) + 1
    rows = int((ymax - ymin) / PIXEL_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = int((x - xmin) / PIXEL_UM)
        row = rows - 1 - int((y - ymin) / PIXEL_UM)
        if 0 <= column < columns and 0 <= row < rows:
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
    top = max(drop for _, _, drop in drops)
    scale = top if top > 0 else 1.0

    # title band, map and colour bar
    width = columns * ZOOM
    band = 7 * TEXT_SCALE + 12
    legend = 12 + 16 + 6 + 7 * TEXT_SCALE + 10
    pixels = [[PAPER] * width for _ in range(band)]
    for row in worst:
        line = []
        for value in row:
            line += [EMPTY if value is None else shade(value / scale)] * ZOOM
        pixels += [list(line) for _ in range(ZOOM)]
    pixels += [[PAPER] * width for _ in range(legend)]

    def place(x, y):
        return round((x - xmin) / PIXEL_UM * ZOOM), band + round((ymax - y) / PIXEL_UM * ZOOM)

    for box in outlines["macro"]:
        draw_box(pixels, *place(box[0], box[1]), *place(box[2], box[3]), WHITE)
    for box in outlines["filter"]:
        draw_box(pixels, *place(box[0], box[1]), *place(box[2], box[3]), WHITE, dash=4)
    left, upper = place(xmin, ymax)
    right, lower = place(xmax, ymin)
    draw_box(pixels, left, upper, right - 1, lower - 1, BLACK)
    draw_box(pixels, left + 1, upper + 1, right - 2, lower - 2, BLACK)

    # worst point, a white ring in a black one
    centre_x, centre_y = place(*outlines["worst"])
    for y in range(centre_y - 11, centre_y + 12):
        for x in range(centre_x - 11, centre_x + 12):
            distance = math.hypot(x - centre_x, y - centre_y)
            if band <= y < band + rows * ZOOM and 0 <= x < width:
                if 6.5 <= distance < 9.0:
                    pixels[y][x] = WHITE
                elif 5.0 <= distance < 6.5 or 9.0 <= distance < 10.5:
                    pixels[y][x] = BLACK

    draw_text(pixels, 8, 6, f"{title}, worst {1000 * top:.2f} mV")

    bar_left, bar_right = 12, width - 60
    bar_top = band + rows * ZOOM + 12
    for x in range(bar_left, bar_right + 1):
        ink = shade((x - bar_left) / (bar_right - bar_left))
        for y in range(bar_top, bar_top + 16):
            pixels[y][x] = ink
    draw_box(pixels, bar_left - 1, bar_top - 1, bar_right + 1, bar_top + 16, BLACK)
    for value in ticks(1000 * top):
        x = bar_left + round(value / (1000 * scale) * (bar_right - bar_left))
        for y in range(bar_top + 16, bar_top + 21):
            pixels[y][x] = BLACK
        label = f"{value:g}"
        draw_text(pixels, min(max(x - text_width(label) // 2, 0), width - text_width(label)), bar_top + 22, label)
    draw_text(pixels, bar_right + 10, bar_top + 2, "mV")

    comment = f"static drop of {title}, blue 0 mV to red {1000 * top:.2f} mV, {len(drops)} supply pins"
    write_png(target, pixels, comment)
    size = os.path.getsize(target)
    print(f"{target}: worst {1000 * top:.2f} mV, {len(drops)} supply pins, {width} x {len(pixels)} pixels, {size} bytes")
    if size > LIMIT_BYTES:
        stop(f"{target} is {size} bytes, above the {LIMIT_BYTES} allowed for the documents")


main()
