#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import Check, Def, box_of, core_of, read_lefs

SLVT_MAX_PCT = 25.0
LANE_UTILIZATION_PCT = (53.0, 2.0)
CHANNEL_MAX_UM = 10.0
LANE_MASTER = "lzw_lane"
SPARE_PREFIX = "spare_"   # the spare cells and the revision's tie and inverters, as the spares change set names them


def figures(design, lefs):
    core = core_of(design, lefs)
    cells = slvt = spares = 0
    used = spare_area = 0.0
    for name, master, *_ in design.components:
        kind = lefs[master]["class"]
        width, height = lefs[master]["size"]
        if kind == "CORE SPACER":
            continue
        used += width * height
        if kind.startswith("CORE") and kind != "CORE WELLTAP":
            cells += 1
            slvt += master.endswith("_SL")
            if name.startswith(SPARE_PREFIX):
                spares += 1
                spare_area += width * height
    die = design.die
    return {
        "die": (die[2] - die[0], die[3] - die[1]),
        "core": (core[2] - core[0], core[3] - core[1]),
        "cells": cells,
        "slvt": slvt,
        "spares": spares,
        "utilization": 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1])),
        "spare_utilization": 100.0 * spare_area / ((core[2] - core[0]) * (core[3] - core[1])),
    }


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="sizes, SLVT share, utilization and channels of both levels")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-placed-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        lefs = read_lefs(args.lef)
        lane_def = Def(args.lane_def)
        top_def = Def(args.top_def)
        lane = figures(lane_def, lefs)
        placed = figures(Def(args.lane_placed_def), lefs)
        top = figures(top_def, lefs)
    except (OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"FAIL  check could not run: {error!r}")

    lanes = sorted((box_of(component, lefs) for component in top_def.components if component[1] == LANE_MASTER),
                   key=lambda box: box[1])
    channels = [upper[1] - lower[3] for lower, upper in zip(lanes, lanes[1:])]
    all_cells = top["cells"] + len(lanes) * lane["cells"]
    all_slvt = top["slvt"] + len(lanes) * lane["slvt"]

    all_spares = top["spares"] + len(lanes) * lane["spares"]
    print(f"{'level':<8} {'die (um)':>17} {'core (um)':>17} {'cells':>8} {'spares':>7} {'SLVT':>7} {'SLVT %':>7}"
          f" {'util. %':>8} {'spares %':>9}")
    for level, values in (("lane", lane), ("top", top)):
        print(f"{level:<8} {values['die'][0]:>8.3f} x {values['die'][1]:<7.3f}"
              f" {values['core'][0]:>7.3f} x {values['core'][1]:<7.3f} {values['cells']:>8} {values['spares']:>7}"
              f" {values['slvt']:>7} {share(values['slvt'], values['cells']):>7.2f} {values['utilization']:>8.2f}"
              f" {values['spare_utilization']:>9.2f}")
    print(f"{'all':<8} {len(lanes)} lanes and the top{'':>17} {all_cells:>8} {all_spares:>7} {all_slvt:>7}"
          f" {share(all_slvt, all_cells):>7.2f}")
    print("cells count the spares; spares are cells named spare_*, and spares % is their share of the core area")
    print(f"channels (um): {', '.join(f'{gap:.3f}' for gap in channels)}")
    print(f"lane utilization as placed: {placed['utilization']:.2f}%")

    check = Check()
    for level, cells, slvt in (("lane", lane["cells"], lane["slvt"]), ("top", top["cells"], top["slvt"]),
                               ("all levels", all_cells, all_slvt)):
        faults = [] if share(slvt, cells) <= SLVT_MAX_PCT else [f"{share(slvt, cells):.2f}% SLVT"]
        if not cells:
            faults.append("no standard cell")
        check.report(f"SLVT share, {level}", faults, f"{share(slvt, cells):.2f}% of {cells} cells, at most {SLVT_MAX_PCT}%")
    faults = [f"channel of {gap:.3f} um" for gap in channels if gap > CHANNEL_MAX_UM]
    faults += [f"lanes overlap by {-gap:.3f} um" for gap in channels if gap < 0]
    if len(lanes) < 2:
        faults.append(f"{len(lanes)} lanes placed, no channel to measure")
    check.report("channels", faults, f"{len(channels)} channels up to {max(channels, default=0):.3f} um, at most {CHANNEL_MAX_UM}")

    # judged on the placed lane, since the clock tree and hold repair add cells later
    target, tolerance = LANE_UTILIZATION_PCT
    utilization = placed["utilization"]
    faults = [] if abs(utilization - target) <= tolerance else [f"{utilization:.2f}% placed, outside {target - tolerance:g}% to {target + tolerance:g}%"]
    if placed["die"] != lane["die"]:
        faults.append(f"placed die of {placed['die'][0]:.3f} x {placed['die'][1]:.3f} um")
    check.report("lane utilization", faults, f"{utilization:.2f}% placed, {target}% +- {tolerance}")
    print(f"{check.failed} of the level checks failed" if check.failed else "level checks passed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
