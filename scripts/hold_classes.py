#!/usr/bin/env python3
"""Hold buffers of one level by class and repair stage, and the error of the flow's hold estimate at each
repair stage against the extracted figure at the fast corner, from the tables that flow/common/hold_classes.tcl
writes (make hold-classes).

Tables of a level, by tag:
  cts     the tree stage's database on placement parasitics: what the tree stage's repair left
  ctsgr   the same database on global routes: what the route stage's repair starts from
  gr      the routed database on global routes: what the route stage's repair left
  final   the release database on the extracted parasitics at the fast corner

A buffer's stage is the first table of cts and gr that holds it; a later one came with the ECO stage. The
estimate error of a stage is, for each endpoint under the limit in both tables, the slack of the later table
less the stage's; a negative error is optimism, which the stage's repair margin must cover. The report fails
on a missing or unreadable table, a row that does not parse, a class it does not know and an empty final
table."""
import argparse
import csv
import math
import sys

CLASSES = ("sram", "scan", "port", "trunk", "reg")
STAGES = ("cts", "gr", "eco")


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
                raise Unreadable(f"{path}: header lacks {', '.join(columns)}")
            rows = []
            for number, row in enumerate(reader, start=2):
                if None in row or any(row[column] in (None, "") for column in columns):
                    raise Unreadable(f"{path} line {number}: not a full row")
                rows.append(row)
            return rows
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


def number(path, row, column):
    try:
        value = float(row[column])
    except ValueError as error:
        raise Unreadable(f"{path}: {column} '{row[column]}' is not a number") from error
    if not math.isfinite(value):
        raise Unreadable(f"{path}: {column} '{row[column]}' is not finite")
    return value


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def buffers_table(path):
    rows = read_table(path, ("buffer", "master", "area_um2", "delay_ps", "slack_ps", "class", "clamp", "end"))
    table = {}
    for row in rows:
        if row["class"] not in CLASSES:
            raise Unreadable(f"{path}: class '{row['class']}' of {row['buffer']} is not one of {', '.join(CLASSES)}")
        table[row["buffer"]] = (row["master"], number(path, row, "area_um2"), number(path, row, "delay_ps"),
                                number(path, row, "slack_ps"), row["class"], row["clamp"] == "yes", row["end"])
    return table


def endpoints_table(path):
    rows = read_table(path, ("endpoint", "slack_ps", "class"))
    return {row["endpoint"]: (number(path, row, "slack_ps"), row["class"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="where the level's tables are")
    parser.add_argument("--out", required=True)
    parser.add_argument("--power", help="sign-off's instances.tsv, for each class's power")
    parser.add_argument("--below", type=float, default=40.0,
                        help="endpoints whose stage slack is under this (ps) give the estimate error")
    args = parser.parse_args()
    folder, level = args.folder, args.level
    try:
        final = buffers_table(f"{folder}/{level}_final_buffers.tsv")
        staged = {tag: buffers_table(f"{folder}/{level}_{tag}_buffers.tsv") for tag in ("cts", "gr")}
        ends = {tag: endpoints_table(f"{folder}/{level}_{tag}_endpoints.tsv") for tag in ("cts", "ctsgr", "gr", "final")}
    except Unreadable as error:
        print(f"hold-classes: {error}", file=sys.stderr)
        return 1
    if not final or not ends["final"]:
        print(f"hold-classes: {level}: the final tables are empty", file=sys.stderr)
        return 1
    power = {}
    if args.power:
        try:
            rows = read_table(args.power, ("instance", "total_w"))
            watts = {row["instance"]: number(args.power, row, "total_w") for row in rows}
        except Unreadable as error:
            print(f"hold-classes: {error}", file=sys.stderr)
            return 1
        missing = [name for name in final if name not in watts]
        if missing:
            print(f"hold-classes: {args.power} lacks {len(missing)} hold buffers, {missing[0]} first", file=sys.stderr)
            return 1
        power = {name: watts[name] * 1e3 for name in final}

    lines = [f"Hold buffers of {level} by class, on the extracted parasitics at the fast corner",
             "",
             f"{'class':<7}{'count':>7}{'area um2':>10}{'delay ps':>10}{'cts':>6}{'gr':>6}{'eco':>6}"
             f"{'clamp':>7}{'worst ps':>10}{'median ps':>11}" + (f"{'power mW':>10}" if power else "")]
    totals = [0, 0.0, 0.0, 0, 0, 0, 0]
    for name in CLASSES:
        members = {key: value for key, value in final.items() if value[4] == name}
        if not members:
            continue
        stages = [sum(1 for key in members if stage_of(key, staged) == stage) for stage in STAGES]
        slacks = [value[3] for value in members.values()]
        area = sum(value[1] for value in members.values())
        delay = sum(value[2] for value in members.values())
        clamps = sum(1 for value in members.values() if value[5])
        lines.append(f"{name:<7}{len(members):>7}{area:>10.1f}{delay:>10.0f}{stages[0]:>6}{stages[1]:>6}"
                     f"{stages[2]:>6}{clamps:>7}{min(slacks):>10.1f}{quantile(slacks, 0.5):>11.1f}"
                     + (f"{sum(power[key] for key in members):>10.4f}" if power else ""))
        for index, value in enumerate([len(members), area, delay] + stages + [clamps]):
            totals[index] += value
    lines.append(f"{'all':<7}{totals[0]:>7}{totals[1]:>10.1f}{totals[2]:>10.0f}{totals[3]:>6}{totals[4]:>6}"
                 f"{totals[5]:>6}{totals[6]:>7}" + (f"{'':>21}{sum(power.values()):>10.4f}" if power else ""))
    lines += ["",
              "count: buffers; area: their cell area; delay: the delay each adds on the worst hold path through it,",
              "summed; cts, gr, eco: the stage that put them in; clamp: paths through a clamp gate; worst and",
              "median: the hold slack of those paths on the extracted parasitics; power: sign-off's, on its workload.",
              "",
              f"Estimate error (later less earlier, ps) on endpoints under {args.below:g} ps in the earlier table",
              "",
              f"{'from':<8}{'to':<8}{'endpoints':>10}{'min':>8}{'p1':>8}{'p5':>8}{'median':>8}{'p95':>8}"]
    for early, late in (("cts", "ctsgr"), ("gr", "final"), ("cts", "final")):
        errors = [ends[late][key][0] - value[0] for key, value in ends[early].items()
                  if value[0] < args.below and key in ends[late]]
        if not errors:
            lines.append(f"{early:<8}{late:<8}{0:>10}")
            continue
        lines.append(f"{early:<8}{late:<8}{len(errors):>10}{min(errors):>8.1f}{quantile(errors, 0.01):>8.1f}"
                     f"{quantile(errors, 0.05):>8.1f}{quantile(errors, 0.5):>8.1f}{quantile(errors, 0.95):>8.1f}")
    lines += ["",
              "By class, gr to final:",
              "",
              f"{'class':<8}{'endpoints':>10}{'min':>8}{'p1':>8}{'median':>8}"]
    for name in CLASSES:
        errors = [ends["final"][key][0] - value[0] for key, value in ends["gr"].items()
                  if value[0] < args.below and key in ends["final"] and value[1] == name]
        if errors:
            lines.append(f"{name:<8}{len(errors):>10}{min(errors):>8.1f}{quantile(errors, 0.01):>8.1f}"
                         f"{quantile(errors, 0.5):>8.1f}")
    worst = min(value[0] for value in ends["final"].values())
    lines += ["", f"worst hold slack on the extracted parasitics: {worst:.1f} ps"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def stage_of(name, staged):
    if name in staged["cts"]:
        return "cts"
    if name in staged["gr"]:
        return "gr"
    return "eco"


if __name__ == "__main__":
    sys.exit(main())
