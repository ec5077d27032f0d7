#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_PIXELS = 400
BAR_WIDTH = 16
MARGIN = 8
TEXT_SCALE = 2
SPARSE_TERMINALS = 1000
MARKER_PIXELS = 7
EMPTY = (236, 236, 236)
INK = (20, 20, 20)
WHITE = (255, 255, 255)

# viridis, from no drop to the worst
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)

# 5 x 7 glyphs, one row of five bits a number, top row first
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "-": (0, 0, 0, 31, 0, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31), " ": (0, 0, 0, 0, 0, 0, 0),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), "%": (24, 25, 2, 4, 8, 19, 3),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "a": (0, 0, 14, 1, 15, 17, 15), "c": (0, 0, 14, 16, 16, 17, 14), "d": (1, 1, 13, 19, 17, 17, 15),
    "e": (0, 0, 14, 17, 31, 16, 14), "i": (4, 0, 12, 4, 4, 4, 14), "m": (0, 0, 26, 21, 21, 17, 17),
    "o": (0, 0, 14, 17, 17, 17, 14), "p": (0, 0, 30, 17, 30, 16, 16), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "w": (0, 0, 17, 17, 21, 21, 10),
}


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}, not {COLUMNS}")
        points = []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path} line {number}: {len(row)} fields")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise ValueError(f"{path} line {number}: '{','.join(row)}' has no number where one is due")
    if not points:
        raise ValueError(f"{path}: no voltages")
    values = numpy.array(points)
    if not numpy.isfinite(values).all():
        raise ValueError(f"{path}: a location or voltage is not a number")
    return values


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(numpy.uint8)


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def draw_text(image, x, y, text):
    for character in text:
        for row, bits in enumerate(GLYPHS.get(character, GLYPHS[" "])):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    top = y + row * TEXT_SCALE
                    left = x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = INK
        x += 6 * TEXT_SCALE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def nominal_voltages(upf):
    # the ON or GND state of each supply port, as the power intent gives it
    voltages = {}
    for net, states in re.findall(r"^add_port_state\s+(\S+)\s+(.*)$", open(upf).read(), re.M):
        for value in re.findall(r"-state\s+\{\w+\s+([0-9.]+)\}", states):
            voltages.setdefault(net, float(value))
    return voltages


def draw_map(net, values, path, extent, nominal):
    x, y, volts = values[:, 0], values[:, 1], values[:, 2]
    drop = 1000.0 * numpy.abs(volts - nominal)
    worst = int(drop.argmax())

    # Each pixel shows the worst drop of the terminals in it. A net with few terminals, such as the lane
    # supply at the top where each lane is one terminal, gets a marker for each.
    left, bottom, right, top_edge = extent
    scale = MAP_PIXELS / max(right - left, top_edge - bottom)
    width = int((right - left) * scale) + 1
    height = int((top_edge - bottom) * scale) + 1
    columns = numpy.clip(((x - left) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(((top_edge - y) * scale).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -1.0)
    reach = MARKER_PIXELS // 2 if len(drop) < SPARSE_TERMINALS else 0
    for row_offset in range(-reach, reach + 1):
        for column_offset in range(-reach, reach + 1):
            numpy.maximum.at(grid, (numpy.clip(rows + row_offset, 0, height - 1),
                                    numpy.clip(columns + column_offset, 0, width - 1)), drop)
    top = drop.max() if drop.max() > 0 else 1.0
    pixels = numpy.where((grid >= 0)[..., None], colour(grid / top), numpy.array(EMPTY, dtype=numpy.uint8))

    # page: title, map, colour bar with its labels in mV
    title = f"{net} static drop, mV"
    labels = [f"{top * step / 4:.2f}" for step in range(5)]
    text_height = 7 * TEXT_SCALE
    map_top = MARGIN + text_height + MARGIN
    bar_left = MARGIN + width + 2 * MARGIN
    page_width = max(bar_left + BAR_WIDTH + MARGIN + max(map(text_width, labels)) + MARGIN,
                     MARGIN + text_width(title) + MARGIN)
    page_height = map_top + max(height, 5 * text_height) + MARGIN
    image = numpy.full((page_height, page_width, 3), WHITE, dtype=numpy.uint8)
    draw_text(image, MARGIN, MARGIN, title)
    image[map_top:map_top + height, MARGIN:MARGIN + width] = pixels
    ramp = colour(numpy.linspace(1.0, 0.0, height))
    image[map_top:map_top + height, bar_left:bar_left + BAR_WIDTH] = ramp[:, None, :]
    for step, label in enumerate(labels):
        centre = map_top + int((height - 1) * (1 - step / 4))
        label_top = min(max(centre - text_height // 2, map_top), map_top + height - text_height)
        draw_text(image, bar_left + BAR_WIDTH + MARGIN, label_top, label)
    write_png(path, image)
    return drop[worst], x[worst], y[worst], drop.mean(), len(drop), width, height


def main():
    parser = argparse.ArgumentParser(description="draw the static drop of each supply net from the sign-off's voltages")
    parser.add_argument("--ir-dir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--upf", required=True, help="power intent with the supplies' voltages")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    try:
        voltages = nominal_voltages(args.upf)
        supply = max(voltages.values())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  {args.level}: no supply voltages in {args.upf}: {error}")

    # every net of a level is drawn on the same frame, the extent of all its terminals
    nets = {}
    for net in args.nets:
        source = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        try:
            if net not in voltages:
                raise ValueError(f"{args.upf} gives no voltage for {net}")
            nets[net] = read_voltages(source)
        except (OSError, ValueError) as error:
            print(f"FAIL  {args.level} {net}: {error}")
            failed += 1
    if nets:
        every = numpy.concatenate(list(nets.values()))
        extent = (every[:, 0].min(), every[:, 1].min(), every[:, 0].max(), every[:, 1].max())
    for net, values in nets.items():
        target = os.path.join(args.out, f"{args.level}_{net}_ir.png")
        worst, x, y, mean, count, width, height = draw_map(net, values, target, extent, voltages[net])
        print(f"PASS  {args.level} {net}: {target} ({width} x {height} px of {count} terminals), "
              f"worst {worst:.2f} mV ({100 * worst / 1000 / supply:.2f}% of {supply} V) at ({x:.2f}, {y:.2f}) um, "
              f"mean {mean:.2f} mV")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
