#!/usr/bin/env python3
"""Static drop per tile instance"""

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILES = [f"u_tile_{index}" for index in range(8)]
MARGIN = 1.25
LIMIT_PCT = 3.0
PIN_LAYER = "M7"
# The top's solver may give a hardened block's supply as a single node on another layer


class CannotRun(Exception):
    pass


def fail(message):
    print(f"ir_per_instance: {message}")
    print("IR PER INSTANCE FAIL")
    sys.exit(1)


def drops(report_path):
    """{net: (percent, millivolts)} from the ir check of a sign-off report."""
    if not report_path.is_file():
        raise CannotRun(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{report_path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CannotRun(f"{report_path} has no ir results; run the level's ir check first")
    found = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(.+)", item.get("name", ""))
        if not match:
            continue
        if item.get("status") == "error":
            raise CannotRun(f"{report_path}: {item['name']} could not run: {item.get('text')}")
        text = item.get("text", "")
        numbers = re.match(r"([-\d.e+]+) % \(at most [-\d.e+]+\), ([-\d.e+]+) mV at ", text)
        if not numbers:
            raise CannotRun(f"{report_path}: cannot read '{text}' of {item['name']}")
        found[match.group(1)] = (float(numbers.group(1)), float(numbers.group(2)))
    if not found:
        raise CannotRun(f"{report_path} has no drop/NET items")
    return found


def pin_voltages(path):
    """Rows of a solver voltage file as (instance, layer, x, y, volts)."""
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"].replace("\\", ""), row["Layer"], float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path} line {line} cannot be read: {row}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def net_is_ground(net):
    return bool(re.search(r"VSS|GND", net, re.IGNORECASE))


def colour(share):
    """Blue at no drop, through green and yellow, to red at the limit and above."""
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (40, 60, 200)), (0.4, (40, 180, 80)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    """pixels is a list of rows of (r, g, b)."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw(path, rows, supply, boxes, totals, net):
    """A map of the top's drop at every pin node, with each tile's outline coloured by its total."""
    left = min(row[2] for row in rows)
    right = max(row[2] for row in rows)
    low = min(row[3] for row in rows)
    high = max(row[3] for row in rows)
    width = 900
    scale = (width - 21) / max(right - left, 1e-6)
    height = max(40, round((high - low) * scale) + 21)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def place(x, y):
        return 10 + round((x - left) * scale), height - 11 - round((y - low) * scale)

    # Plot the top's drop, the worst node in each pixel
    worst = {}
    for _, _, x, y, volts in rows:
        spot = place(x, y)
        drop = volts if net_is_ground(net) else supply - volts
        worst[spot] = max(worst.get(spot, 0.0), drop)
    for (column, line), drop in worst.items():
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= line + dy < height and 0 <= column + dx < width:
                    pixels[line + dy][column + dx] = colour(100 * drop / supply / LIMIT_PCT)

    # Outline each tile in the colour of its total against the limit
    for tile, (x0, y0, x1, y1) in boxes.items():
        shade = colour(totals[tile] / LIMIT_PCT)
        (c0, r1), (c1, r0) = place(x0, y0), place(x1, y1)
        c0, c1, r0, r1 = min(c0, c1 - 6), max(c1, c0 + 6), min(r0, r1 - 6), max(r1, r0 + 6)
        for thickness in range(3):
            for column in range(max(c0 - thickness, 0), min(c1 + thickness, width - 1) + 1):
                for line in (r0 - thickness, r1 + thickness):
                    if 0 <= line < height:
                        pixels[line][column] = shade
            for line in range(max(r0 - thickness, 0), min(r1 + thickness, height - 1) + 1):
                for column in (c0 - thickness, c1 + thickness):
                    if 0 <= column < width:
                        pixels[line][column] = shade
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="Add the top's and the tile's static drop for each tile instance.")
    parser.add_argument("--tile", type=Path, default=ROOT / "build/signoff/sumcheck_tile")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/sumcheck_array")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/ir")
    options = parser.parse_args()

    # Read both levels' results
    try:
        print(f"ir_per_instance: tile results in {options.tile}")
        tile = drops(options.tile / "report.json")
        print(f"ir_per_instance: top results in {options.top}")
        top = drops(options.top / "report.json")
        if set(tile) != set(top):
            raise CannotRun(f"the levels analysed different nets: tile {sorted(tile)}, top {sorted(top)}")
        voltages = {net: pin_voltages(options.top / "ir" / (re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")) for net in top}
    except CannotRun as error:
        fail(error)

    # Add the drops at each tile's pins
    options.out.mkdir(parents=True, exist_ok=True)
    table = []
    failures = 0
    print(f"ir_per_instance: ({PIN_LAYER} drop at the top + tile's own drop) x {MARGIN}, at most {LIMIT_PCT}% of the supply")
    print(f"{'instance':<10} {'net':<6} {'top %':>7} {'tile %':>7} {'total %':>8}")
    for net in sorted(top):
        percent, millivolts = top[net]
        if percent <= 0 or millivolts <= 0:
            fail(f"the top's worst {net} drop ({percent} %, {millivolts} mV) gives no supply voltage")
        supply = millivolts / 1000 / (percent / 100)
        boxes = {}
        totals = {}
        for tile_name in TILES:
            pins = [row for row in voltages[net] if row[0] == tile_name and row[1] == PIN_LAYER]
            if not pins:
                pins = [row for row in voltages[net] if row[0] == tile_name]
                if not pins:
                    fail(f"no node of {tile_name} in the top's {net} voltages")
                layers = sorted({row[1] for row in pins})
                print(f"ir_per_instance: note: {tile_name} has no {PIN_LAYER} pin in the top's {net} voltages; "
                      f"using its {len(pins)} node(s) on {', '.join(layers)}")
            worst = max(row[4] if net_is_ground(net) else supply - row[4] for row in pins)
            top_percent = 100 * worst / supply
            total = MARGIN * (top_percent + tile[net][0])
            verdict = "pass" if total <= LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{tile_name:<10} {net:<6} {top_percent:7.3f} {tile[net][0]:7.3f} {total:8.3f} {verdict}")
            boxes[tile_name] = (min(row[2] for row in pins), min(row[3] for row in pins),
                                max(row[2] for row in pins), max(row[3] for row in pins))
            totals[tile_name] = total
            table.append([tile_name, net, f"{top_percent:.4f}", f"{tile[net][0]:.4f}", f"{total:.4f}", verdict])

        # Draw the rail's map
        picture = options.out / f"ir_{net}.png"
        draw(picture, voltages[net], supply, boxes, totals, net)
        print(f"ir_per_instance: {net} map in {picture} (supply {supply:.3f} V, blue 0%, red {LIMIT_PCT}% and above)")

    # Write the table
    with open(options.out / "per_instance.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "net", "top_pct", "tile_pct", "total_pct", "verdict"])
        writer.writerows(table)

    print("ir_per_instance: note that adding the two drops assumes that each tile draws its current evenly over its pins. "
          "A tile whose hot spot lies under its worst-fed pins can drop more than this sum.")
    if failures:
        fail(f"{failures} instance rails over {LIMIT_PCT}%")
    print(f"IR PER INSTANCE PASS: {len(table)} instance rails within {LIMIT_PCT}%")


if __name__ == "__main__":
    main()
