"""Writes the [power] sources of the top's sign-off configuration: feed points on the M9 straps under the bumps.

Bumps stand on a 50 um grid from (25, 25) um. A bump over the lane column carries VDD_LZ or VSS, any other VDD
or VSS, alternating like a chessboard. A bump lands on the M9 strap of its own net, and is fed at points 2 um
apart along that strap within its 16 um pad. Where the power strap breaks at a channel between lanes, the bump
there carries VSS.

    python3 flow/top/bump_sources.py DEF LANE_LEF > sources.toml
"""

import re
import sys

PITCH = 50.0
FIRST = 25.0
PAD = 16.0
STEP = 2.0
LAYER = "M9"
LANE = "lzw_lane"
POWER, LANE_POWER, GROUND = "VDD", "VDD_LZ", "VSS"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    lanes = [(int(x) / units, int(y) / units)
             for x, y in re.findall(rf"- \S+ {LANE} \+ \w+ \( (-?\d+) (-?\d+) \)", text)]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER} (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)",
                block):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if x0 == x1:
                box = (x0 / units - half / units, min(y0, y1) / units, x0 / units + half / units, max(y0, y1) / units)
            else:
                box = (min(x0, x1) / units, y0 / units - half / units, max(x0, x1) / units, y0 / units + half / units)
            straps.setdefault(net, []).append(box)
    return die, lanes, straps


def lane_size(path):
    text = open(path).read()
    macro = text[text.index(f"MACRO {LANE}"):]
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro).groups()
    return float(width), float(height)


def points_under(boxes, x, y):
    """Points on upright straps of a net within the pad at (x, y), on each strap's centre line."""
    found = []
    for x0, y0, x1, y1 in boxes:
        if x1 - x0 > y1 - y0 or x1 < x - PAD / 2 or x0 > x + PAD / 2:
            continue
        centre = round((x0 + x1) / 2, 3)
        steps = int(PAD / STEP)
        for k in range(steps + 1):
            point_y = y - PAD / 2 + k * STEP
            if y0 + 0.1 <= point_y <= y1 - 0.1:
                found.append((centre, round(point_y, 3)))
    return sorted(set(found))


def main():
    die, lanes, straps = read_def(sys.argv[1])
    width, height = lane_size(sys.argv[2])
    column = (min(x for x, _ in lanes), min(y for _, y in lanes),
              max(x for x, _ in lanes) + width, max(y for _, y in lanes) + height)
    sources = {POWER: [], LANE_POWER: [], GROUND: []}
    bumps = {POWER: 0, LANE_POWER: 0, GROUND: 0}
    columns = int((die[2] - die[0]) // PITCH)
    rows = int((die[3] - die[1]) // PITCH)
    for i in range(columns):
        for j in range(rows):
            x = FIRST + i * PITCH
            y = FIRST + j * PITCH
            over_lanes = column[0] <= x <= column[2] and column[1] <= y <= column[3]
            power = LANE_POWER if over_lanes else POWER
            net = power if (i + j) % 2 == 0 else GROUND
            points = points_under(straps.get(net, []), x, y)
            if net == power and len(points) < 3:
                net = GROUND
                points = points_under(straps.get(net, []), x, y)
            if not points:
                sys.exit(f"bump at ({x}, {y}) um lands on no {net} strap")
            bumps[net] += 1
            sources[net].extend(points)
    for net in (POWER, LANE_POWER, GROUND):
        print(f"# {net}: {bumps[net]} bumps, {len(sources[net])} points")
    for net in (POWER, LANE_POWER, GROUND):
        lines = [f'  ["{LAYER}", {x}, {y}],' for x, y in sources[net]]
        print(f"sources.{net} = [\n" + "\n".join(lines) + "\n]")


if __name__ == "__main__":
    main()
