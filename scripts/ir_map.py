#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py  Drop map of one rail from a voltage file
# -----------------------------------------------------------------------------

import argparse
import struct
import sys
import zlib

import numpy as np

# -----------------------------------------------------------------------------
# Font
# -----------------------------------------------------------------------------

# 5 x 7 glyphs, one string of seven rows each, for the legend
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|####.|#....|#....",
    "q": ".....|.....|.##.#|#..##|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|#####",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....",
    "?": ".###.|#...#|....#|...#.|..#..|.....|..#..",
}
GLYPH_BITS = {
    character: np.array([[cell == "#" for cell in row] for row in rows.split("|")])
    for character, rows in GLYPHS.items()
}


def draw_text(image, x, y, text, colour, scale=2):
    for character in text:
        bits = GLYPH_BITS.get(character, GLYPH_BITS["?"])
        block = np.kron(bits, np.ones((scale, scale), dtype=bool))
        height, width = block.shape
        view = image[y:y + height, x:x + width]
        view[block[:view.shape[0], :view.shape[1]]] = colour
        x += 6 * scale


def text_width(text, scale=2):
    return 6 * scale * len(text)


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# Colour scale from no drop (blue) to the map's worst (red)
RAMP = np.array([
    [0.00, 40, 60, 160],
    [0.25, 40, 150, 220],
    [0.50, 60, 190, 110],
    [0.75, 245, 210, 50],
    [1.00, 215, 40, 30],
])


def colour_of(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def draw_box(image, left, top, right, bottom, colour, width=1):
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate((np.zeros((height, 1), dtype=np.uint8), image.reshape(height, -1)), axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


def nice_step(span):
    raw = span / 5.0
    power = 10 ** np.floor(np.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_file")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--level", type=float, required=True, help="source voltage of the rail (V)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply that the percentages refer to (V)")
    parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--box", type=float, nargs=4, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"), help="outline to draw, such as a macro")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=900, help="map width in pixels")
    return parser.parse_args()


def read_voltages(path, net):
    names, xs, ys, volts = [], [], [], []
    with open(path) as table:
        if not table.readline().startswith("Instance,Terminal,Layer"):
            sys.exit(f"ir_map: {path} is not a voltage file")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                sys.exit(f"ir_map: {path} line {number} does not parse: {line.strip()}")
            if fields[1] != net:
                continue
            try:
                xs.append(float(fields[3]))
                ys.append(float(fields[4]))
                volts.append(float(fields[5]))
            except ValueError:
                sys.exit(f"ir_map: {path} line {number} does not parse: {line.strip()}")
            names.append(fields[0])
    if not volts:
        sys.exit(f"ir_map: no {net} voltages in {path}")
    return names, np.array(xs), np.array(ys), np.array(volts)


def main():
    args = parse_args()
    names, xs, ys, volts = read_voltages(args.voltage_file, args.net)
    drops = (volts - args.level if args.level == 0.0 else args.level - volts) * 1e3
    x0, y0, x1, y1 = args.die

    # Worst drop of the points that fall in each pixel
    width = args.width
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    column = np.clip(((xs - x0) * scale).astype(int), 0, width - 1)
    row = np.clip(((y1 - ys) * scale).astype(int), 0, height - 1)
    grid = np.full(height * width, -np.inf)
    np.maximum.at(grid, row * width + column, drops)
    grid = grid.reshape(height, width)

    # Pixels between rails take the worst of their neighbours, a few pixels
    # deep, and the rest stay grey
    for _ in range(6):
        empty = ~np.isfinite(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(empty, neighbours, grid)

    worst = int(np.argmax(drops))
    top = max(drops[worst], 1e-6)
    step = nice_step(top)
    scale_top = step * np.ceil(top / step)

    margin = 40
    legend = 300
    canvas_width = margin + width + legend
    canvas_height = max(margin + height + margin, 420)
    image = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)
    known = np.isfinite(grid)
    plot = np.full((height, width, 3), 220, dtype=np.uint8)
    plot[known] = colour_of(grid[known] / scale_top).astype(np.uint8)
    image[margin:margin + height, margin:margin + width] = plot

    black = np.array([0, 0, 0], dtype=np.uint8)
    for bx0, by0, bx1, by1 in args.box:
        draw_box(image, margin + int((bx0 - x0) * scale), margin + int((y1 - by1) * scale),
                 margin + int((bx1 - x0) * scale), margin + int((y1 - by0) * scale), np.array([90, 90, 90], np.uint8))
    draw_box(image, margin - 1, margin - 1, margin + width, margin + height, black, 2)

    # Marker on the worst point
    marker_x = margin + int((xs[worst] - x0) * scale)
    marker_y = margin + int((y1 - ys[worst]) * scale)
    draw_box(image, marker_x - 6, marker_y - 6, marker_x + 6, marker_y + 6, black, 2)

    # Legend
    draw_text(image, margin, 12, args.title, black)
    left = margin + width + 30
    bar_top = margin + 30
    bar_height = 240
    draw_text(image, left, margin, "drop (mV)", black)
    for offset in range(bar_height):
        image[bar_top + offset, left:left + 24] = colour_of(1.0 - offset / (bar_height - 1)).astype(np.uint8)
    draw_box(image, left - 1, bar_top - 1, left + 24, bar_top + bar_height, black)
    tick = 0.0
    while tick <= scale_top + 1e-9:
        y = bar_top + int(round((1.0 - tick / scale_top) * (bar_height - 1)))
        image[y, left + 24:left + 30] = black
        draw_text(image, left + 34, y - 7, f"{tick:g}", black)
        tick += step

    percent = drops[worst] / (args.supply * 1e3) * 100.0
    lines = [
        f"worst {drops[worst]:.2f} mV",
        f"({percent:.2f}% of {args.supply:g} V)",
        f"at ({xs[worst]:.2f}, {ys[worst]:.2f}) um",
    ]
    if names[worst] != "-":
        lines.append(names[worst][:22])
    for number, text in enumerate(lines):
        draw_text(image, left, bar_top + bar_height + 20 + 20 * number, text, black)

    write_png(args.png, image)
    print(f"ir_map: {args.png}, worst {drops[worst]:.3f} mV at ({xs[worst]:.2f}, {ys[worst]:.2f})")


if __name__ == "__main__":
    main()
