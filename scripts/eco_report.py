#!/usr/bin/env python3
"""What an ECO changed: instances added, removed, moved and resized, nets rerouted, and the share of routed
wire kept, from the base layout's DEF and the ECO's."""
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Components as name -> (master, status, x, y, orient), and each routed net's segments as a set."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", whole)
                if not match:
                    if "UNPLACED" in whole:
                        name, master = whole.split()[1:3]
                        components[name] = (master, "UNPLACED", 0, 0, "N")
                        continue
                    raise ValueError(f"{path}: unread component: {whole[:120]}")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            else:
                name = whole.split()[1]
                nets[name] = segments(whole)
    if section is not None:
        raise ValueError(f"{path}: section {section} has no end")
    if not components:
        raise ValueError(f"{path}: no components")
    return components, nets


def segments(statement):
    """Wire segments of one net as (layer, x1, y1, x2, y2, via) tuples."""
    found = set()
    for part in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER|\+\s*NOSHIELD", statement)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        words = part.split()
        if not words:
            continue
        layer = words[0]
        last = None
        for token in re.finditer(r"\(\s*([^)]*)\)|([A-Za-z_][\w\[\]\.\$]*)", part[len(words[0]) + 1:]):
            if token.group(1) is not None:
                values = token.group(1).split()
                if len(values) < 2:
                    continue
                if len(values) == 4 and last is not None and "RECT" in part:
                    found.add((layer, "rect", *values))
                    continue
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                point = (x, y)
                if last is not None and point != last:
                    a, b = sorted([last, point])
                    found.add((layer, a[0], a[1], b[0], b[1], ""))
                last = point
            else:
                word = token.group(2)
                if word in ("RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                    continue
                if last is not None:
                    found.add((layer, last[0], last[1], last[0], last[1], word))
    return found


def length(segment):
    if segment[1] == "rect":
        return 0
    return abs(int(segment[3]) - int(segment[1])) + abs(int(segment[4]) - int(segment[2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    eco_cells, eco_nets = read_def(args.eco)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    base_logic, eco_logic = logic(base_cells), logic(eco_cells)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    common = set(base_logic) & set(eco_logic)
    resized = sorted(name for name in common if base_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in common if base_logic[name][1:] != eco_logic[name][1:])
    fill_base = {name: value for name, value in base_cells.items() if FILL.match(value[0])}
    fill_eco = {name: value for name, value in eco_cells.items() if FILL.match(value[0])}
    fill_changed = sum(1 for name in set(fill_base) | set(fill_eco) if fill_base.get(name) != fill_eco.get(name))

    rerouted = sorted(name for name in base_nets if name in eco_nets and base_nets[name] != eco_nets[name])
    new_nets = sorted(name for name in eco_nets if name not in base_nets and eco_nets[name])
    base_length = sum(length(segment) for net in base_nets.values() for segment in net)
    kept_length = sum(length(segment) for name, net in base_nets.items()
                      for segment in net & eco_nets.get(name, set()))
    eco_length = sum(length(segment) for net in eco_nets.values() for segment in net)
    kept_pct = 100.0 * kept_length / base_length if base_length else 0.0

    lines = [
        f"base {args.base}",
        f"eco {args.eco}",
        f"instances_added {len(added)}",
        f"instances_removed {len(removed)}",
        f"instances_moved {len(moved)}",
        f"instances_resized {len(resized)}",
        f"fill_cells_changed {fill_changed}",
        f"nets_rerouted {len(rerouted)}",
        f"nets_new_routed {len(new_nets)}",
        f"wire_base_um {base_length / args.dbu:.1f}",
        f"wire_eco_um {eco_length / args.dbu:.1f}",
        f"wire_kept_pct {kept_pct:.2f}",
    ]
    for label, names in (("moved", moved), ("resized", resized), ("removed", removed), ("rerouted", rerouted)):
        lines += [f"{label} {name}" for name in names[:200]]
        if len(names) > 200:
            lines.append(f"{label} ... {len(names) - 200} more")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco_report: {error}", file=sys.stderr)
        sys.exit(2)
