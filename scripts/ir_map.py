#!/usr/bin/env python3
"""Static drop map of the array"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

WIDTH = 1400
MARGIN = 12
LEGEND = 46

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def colours(share):
    """Blue at no drop, through green and yellow, to red at the limit and above."""
    stops = numpy.array([0.0, 0.4, 0.7, 1.0])
    table = numpy.array([(40, 60, 200), (40, 180, 80), (230, 210, 40), (220, 30, 30)], dtype=float)
    share = numpy.clip(share, 0.0, 1.0)
    return numpy.stack([numpy.interp(share, stops, table[:, channel]) for channel in range(3)], axis=-1).astype(numpy.uint8)


def text(pixels, column, line, string, size=2, colour=(0, 0, 0)):
    for character in string:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for bit, value in enumerate(bits):
                if value == "1":
                    top = line + row * size
                    left = column + bit * size
                    pixels[top:top + size, left:left + size] = colour
        column += 6 * size


def write_png(path, pixels, notes):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    extra = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                     for key, value in notes.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + extra
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, rows, rail, supply, limit_pct, outlines, totals, run):
    """rows are (instance, x, y, volts); outlines map each tile and the die to (x0, y0, x1, y1) in um."""
    left, low, right, high = outlines["die"]
    scale = (WIDTH - 2 * MARGIN) / (right - left)
    plot_height = round((high - low) * scale)
    height = plot_height + 2 * MARGIN + LEGEND
    pixels = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)

    # Plot the worst node in each pixel
    xs = numpy.array([row[1] for row in rows])
    ys = numpy.array([row[2] for row in rows])
    volts = numpy.array([row[3] for row in rows])
    drops = volts if rail == "VSS" else supply - volts
    columns = numpy.clip(MARGIN + ((xs - left) * scale).astype(int), MARGIN, WIDTH - MARGIN - 1)
    lines = numpy.clip(MARGIN + plot_height - 1 - ((ys - low) * scale).astype(int), MARGIN, MARGIN + plot_height - 1)
    worst = numpy.full((height, WIDTH), -1.0)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            numpy.maximum.at(worst, (lines + dy, columns + dx), drops)
    covered = worst >= 0
    pixels[covered] = colours(100 * worst[covered] / supply / limit_pct)

    # Outline the die and each tile, in the colour of its worst drop
    def rectangle(box, colour, thickness):
        x0, y0, x1, y1 = box
        c0, c1 = MARGIN + round((x0 - left) * scale), MARGIN + round((x1 - left) * scale)
        r0, r1 = MARGIN + plot_height - round((y1 - low) * scale), MARGIN + plot_height - round((y0 - low) * scale)
        c1, r1 = min(c1, WIDTH - 1), min(r1, height - 1)
        pixels[r0:r0 + thickness, c0:c1 + 1] = colour
        pixels[r1 - thickness + 1:r1 + 1, c0:c1 + 1] = colour
        pixels[r0:r1 + 1, c0:c0 + thickness] = colour
        pixels[r0:r1 + 1, c1 - thickness + 1:c1 + 1] = colour
        return c0, r0

    rectangle(outlines["die"], (0, 0, 0), 1)
    for tile, percent in totals.items():
        column, line = rectangle(outlines[tile], (0, 0, 0), 3)
        label = f"{percent:.2f}%"
        pixels[line + 3:line + 23, column + 3:column + 9 + 12 * len(label)] = (255, 255, 255)
        text(pixels, column + 6, line + 6, label, size=2)

    # Draw the legend
    bar_top = MARGIN + plot_height + 14
    bar = numpy.linspace(0.0, 1.0, 300)
    pixels[bar_top:bar_top + 16, MARGIN:MARGIN + 300] = colours(bar)[numpy.newaxis, :, :]
    text(pixels, MARGIN + 310, bar_top + 1, f"{rail} 0 - {limit_pct:.1f}% x {supply:.2f}V", size=2)
    write_png(path, pixels, {"Title": f"{rail} static drop", "Software": "scripts/ir_map.py", "Source": run})


def main():
    parser = argparse.ArgumentParser(description="Draw a rail's drop map from a solver voltage file.")
    parser.add_argument("voltages", type=Path, help="RAIL.voltage.csv")
    parser.add_argument("outlines", type=Path, help="tiles.tsv of the same run")
    parser.add_argument("picture", type=Path)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--source", help="the run to name in the picture, if not the voltage file")
    options = parser.parse_args()
    rail = options.voltages.name.split(".")[0]
    print(f"ir_map: reading {options.voltages}")
    rows = []
    with open(options.voltages, newline="") as stream:
        for row in csv.DictReader(stream):
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not rows:
        print(f"ir_map: {options.voltages} has no rows")
        sys.exit(1)
    outlines = {}
    for line in options.outlines.read_text().splitlines():
        name, *numbers = line.split()
        outlines[name] = tuple(float(number) for number in numbers)
    totals = {}
    for tile in outlines:
        if tile == "die":
            continue
        drops = [(volts if rail == "VSS" else options.supply - volts) for name, _, _, volts in rows
                 if name == tile or name.startswith(tile + ".")]
        totals[tile] = 100 * max(drops) / options.supply
    draw(options.picture, rows, rail, options.supply, options.limit_pct, outlines, totals,
         options.source or str(options.voltages))
    print(f"ir_map: wrote {options.picture}")


if __name__ == "__main__":
    main()
