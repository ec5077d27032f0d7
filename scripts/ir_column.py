#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import numpy

from ir_map import EMPTY, MARGIN, TEXT_SCALE, WHITE, colour, draw_text, nominal_voltages, read_voltages, \
    text_width, write_png

LANE_MASTER = "lzw_lane"
LANE_RAILS = ["VDD_LZ", "VSS"]
TOP_ONLY_RAILS = ["VDD"]
PIXELS_PER_UM = 0.5
PANEL_GAP = 24
BAR_WIDTH = 16
POWER_TOLERANCE = 0.005
OVER_LIMIT = 1
CANNOT_RUN = 2


class Fault(Exception):
    pass


def lane_places(path):
    # lane instances and their origins in um, from the COMPONENTS section of the top's DEF
    dbu = None
    places = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                dbu = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    if len(words) > 2 and words[2] == LANE_MASTER:
                        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                        if not match or dbu is None:
                            raise Fault(f"{path}: lane {words[1]} has no placement")
                        if match.group(3) != "N":
                            raise Fault(f"{path}: lane {words[1]} is placed {match.group(3)}, only N (R0) is drawn")
                        places[words[1].replace("\\", "")] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
                    statement = ""
    if not places:
        raise Fault(f"{path}: no instance of {LANE_MASTER}")
    return places


def read_terminals(path):
    # instance names and the rows of read_voltages, in the same order
    values = read_voltages(path)
    with open(path) as handle:
        next(handle)
        names = [line.split(",", 1)[0].replace("\\", "") for line in handle if line.strip()]
    if len(names) != len(values):
        raise Fault(f"{path}: {len(names)} names for {len(values)} voltages")
    return names, values


def power_figure(path, name):
    try:
        figures = json.load(open(path))["figures"]
        return float(figures[name])
    except (KeyError, TypeError, ValueError) as error:
        raise Fault(f"{path}: no figure {name} ({error})")


def lane_grid(values, drop):
    # worst drop in each pixel of the lane, in lane coordinates, row 0 at the top
    x, y = values[:, 0], values[:, 1]
    width = int(x.max() * PIXELS_PER_UM) + 1
    height = int(y.max() * PIXELS_PER_UM) + 1
    grid = numpy.full((height, width), -1.0)
    columns = numpy.clip((x * PIXELS_PER_UM).astype(int), 0, width - 1)
    rows = numpy.clip(((y.max() - y) * PIXELS_PER_UM).astype(int), 0, height - 1)
    numpy.maximum.at(grid, (rows, columns), drop)
    return grid, y.max()


def draw_column(path, panels, places):
    # one panel a rail: each lane at its place in the top, its own map raised by the top's drop at its pins
    left = min(x for x, _ in places.values())
    bottom = min(y for _, y in places.values())
    frames = []
    for rail, grid, lane_height, lane_drops in panels:
        height = int((max(y for _, y in places.values()) - bottom + lane_height) * PIXELS_PER_UM) + 1
        width = int((max(x for x, _ in places.values()) - left) * PIXELS_PER_UM) + grid.shape[1]
        frame = numpy.full((height, width), -1.0)
        for lane, (x, y) in places.items():
            row = height - 1 - int((y - bottom + lane_height) * PIXELS_PER_UM)
            row = max(row, 0)
            column = int((x - left) * PIXELS_PER_UM)
            shifted = numpy.where(grid >= 0, grid + lane_drops[lane], -1.0)
            rows = min(grid.shape[0], height - row)
            target = frame[row:row + rows, column:column + grid.shape[1]]
            numpy.maximum(target, shifted[:rows, :target.shape[1]], out=target)
        frames.append((rail, frame))

    # The scale runs from the least drop drawn to the worst, since the top's share is nearly even over a lane
    # and would otherwise hide the lane's own pattern.
    low = min(frame[frame >= 0].min() for _, frame in frames)
    high = max(frame.max() for _, frame in frames)
    span = max(high - low, 1e-6)
    text_height = 7 * TEXT_SCALE
    labels = [f"{low + span * step / 4:.2f}" for step in range(5)]
    title = "static drop, mV"
    map_top = MARGIN + 2 * (text_height + MARGIN)
    map_height = max(frame.shape[0] for _, frame in frames)
    maps_width = sum(max(frame.shape[1], text_width(rail)) for rail, frame in frames)
    maps_width += PANEL_GAP * (len(frames) - 1)
    bar_left = MARGIN + maps_width + 2 * MARGIN
    page_width = max(bar_left + BAR_WIDTH + MARGIN + max(map(text_width, labels)) + MARGIN,
                     MARGIN + text_width(title) + MARGIN)
    page_height = map_top + max(map_height, 5 * text_height) + MARGIN
    image = numpy.full((page_height, page_width, 3), WHITE, dtype=numpy.uint8)
    draw_text(image, MARGIN, MARGIN, title)
    panel_left = MARGIN
    for rail, frame in frames:
        draw_text(image, panel_left, MARGIN + text_height + MARGIN, rail)
        pixels = numpy.where((frame >= 0)[..., None], colour((frame - low) / span),
                             numpy.array(EMPTY, dtype=numpy.uint8))
        image[map_top:map_top + frame.shape[0], panel_left:panel_left + frame.shape[1]] = pixels
        panel_left += max(frame.shape[1], text_width(rail)) + PANEL_GAP
    ramp = colour(numpy.linspace(1.0, 0.0, map_height))
    image[map_top:map_top + map_height, bar_left:bar_left + BAR_WIDTH] = ramp[:, None, :]
    for step, label in enumerate(labels):
        centre = map_top + int((map_height - 1) * (1 - step / 4))
        label_top = min(max(centre - text_height // 2, map_top), map_top + map_height - text_height)
        draw_text(image, bar_left + BAR_WIDTH + MARGIN, label_top, label)
    write_png(path, image)
    return page_width, page_height


def main():
    parser = argparse.ArgumentParser(description="add the top's static drop at each lane's supply pins to the "
                                                 "lane's own drop, and judge the worst of each rail")
    parser.add_argument("--top-run", required=True, help="whole sign-off run of the top")
    parser.add_argument("--lane-run", required=True, help="whole sign-off run of the lane")
    parser.add_argument("--upf", required=True, help="power intent with the supplies' voltages")
    parser.add_argument("--limit-pct", type=float, required=True, help="allowed drop at the scaled power")
    parser.add_argument("--power-scale", type=float, required=True, help="power of the limit over the run's power")
    parser.add_argument("--lanes", type=int, help="lane count of the top level")
    parser.add_argument("--out", required=True, help="folder for the figures and the picture")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    figures = os.path.join(args.out, "ir_column.txt")
    picture = os.path.join(args.out, "ir_column.png")
    for stale in (figures, picture):
        if os.path.exists(stale):
            os.remove(stale)

    try:
        voltages = nominal_voltages(args.upf)
        for rail in LANE_RAILS + TOP_ONLY_RAILS:
            if rail not in voltages:
                raise Fault(f"{args.upf} gives no voltage for {rail}")
        supply = max(voltages.values())
        places = lane_places(os.path.join(args.top_run, "layout", "final.def"))
        if args.lanes is not None and len(places) != args.lanes:
            raise Fault(f"the top run's layout holds {len(places)} lanes, not {args.lanes}")

        # The sum holds only if the top drew from each lane the power that the lane's own run drew.
        lane_mw = power_figure(os.path.join(args.lane_run, "report.json"), "power_mw")
        lanes_mw = power_figure(os.path.join(args.top_run, "report.json"), "macro_power_mw")
        if abs(lanes_mw / len(places) - lane_mw) > POWER_TOLERANCE * lane_mw:
            raise Fault(f"the top gives its {len(places)} lanes {lanes_mw:.3f} mW, "
                        f"not {len(places)} x {lane_mw:.3f} mW of the lane's own run")

        rows = []
        panels = []
        worst = {}
        for rail in LANE_RAILS + TOP_ONLY_RAILS:
            names, values = read_terminals(os.path.join(args.top_run, "ir", f"{rail}.voltage.csv"))
            top_drop = 1000.0 * numpy.abs(values[:, 2] - voltages[rail])
            is_lane = numpy.array([name in places for name in names])
            own = top_drop[~is_lane]
            worst[rail] = (own.max(), "top cells") if len(own) else (0.0, "top cells")
            if rail in TOP_ONLY_RAILS:
                if not len(own):
                    raise Fault(f"{rail}: no terminal of the top")
                continue

            lane_values = read_voltages(os.path.join(args.lane_run, "ir", f"{rail}.voltage.csv"))
            lane_drop = 1000.0 * numpy.abs(lane_values[:, 2] - voltages[rail])
            lane_worst = lane_drop.max()
            lane_drops = {}
            for lane in sorted(places, key=lambda name: -places[name][1]):
                at_pins = top_drop[[index for index, name in enumerate(names) if name == lane]]
                if not len(at_pins):
                    raise Fault(f"{rail}: no voltage at the top for {lane}")
                lane_drops[lane] = at_pins.max()
                combined = lane_drops[lane] + lane_worst
                rows.append((rail, lane, lane_drops[lane], lane_worst, combined))
                if combined > worst[rail][0]:
                    worst[rail] = (combined, lane)
            grid, lane_height = lane_grid(lane_values, lane_drop)
            panels.append((rail, grid, lane_height, lane_drops))
    except (OSError, ValueError, Fault) as error:
        print(f"FAIL  ir-column: {error}")
        sys.exit(CANNOT_RUN)

    width, height = draw_column(picture, panels, places)
    limit_at_run = args.limit_pct / args.power_scale
    failed = 0
    with open(figures, "w") as report:
        report.write(f"top run   {os.path.abspath(args.top_run)}\nlane run  {os.path.abspath(args.lane_run)}\n")
        report.write(f"supply    {supply} V, limit {args.limit_pct}% at {args.power_scale} times the runs' power "
                     f"({limit_at_run:.2f}% at the runs' power)\n\n")
        report.write(f"{'rail':<8}{'lane':<16}{'top (mV)':>10}{'lane (mV)':>11}{'sum (mV)':>10}{'sum (%)':>9}\n")
        for rail, lane, at_pins, own, combined in rows:
            report.write(f"{rail:<8}{lane:<16}{at_pins:>10.2f}{own:>11.2f}{combined:>10.2f}"
                         f"{100 * combined / 1000 / supply:>9.2f}\n")
        report.write(f"\n{'rail':<8}{'worst (mV)':>11}{'(%)':>7}{'scaled (%)':>12}  where\n")
        for rail in LANE_RAILS + TOP_ONLY_RAILS:
            drop, where = worst[rail]
            share = 100 * drop / 1000 / supply
            verdict = "PASS" if share * args.power_scale <= args.limit_pct else "FAIL"
            failed += verdict == "FAIL"
            report.write(f"{rail:<8}{drop:>11.2f}{share:>7.2f}{share * args.power_scale:>12.2f}  {where}  {verdict}\n")
    print(open(figures).read(), end="")
    print(f"picture {picture} ({width} x {height} px)")
    for rail in LANE_RAILS + TOP_ONLY_RAILS:
        share = 100 * worst[rail][0] / 1000 / supply
        if share * args.power_scale > args.limit_pct:
            print(f"FAIL  ir-column {rail}: {share * args.power_scale:.2f}% at {args.power_scale} times the power, "
                  f"over {args.limit_pct}%")
    sys.exit(OVER_LIMIT if failed else 0)


if __name__ == "__main__":
    main()
