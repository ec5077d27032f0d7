#!/usr/bin/env python3
"""Compare the base layers of an ECO's GDS with its base GDS.

Every layer that is neither metal nor via, and every placement of a cell that
has shapes on such a layer, must be the same in both. Exit 0 when they are, 1
on any difference, 2 when the comparison cannot be made.
"""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# metal, via, pad and their pin, label, net and blockage purposes
ROUTING_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(M\d+|V\d+|Pad)\b", re.IGNORECASE)


def routing_layers(lyp_path):
    """Layer numbers that the layer properties name as metal, via or pad."""
    numbers = set()
    seen = 0
    for entry in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if not match:
            continue
        seen += 1
        if ROUTING_NAME.match(name):
            numbers.add(int(match.group(1)))
    if seen == 0 or not numbers:
        raise ValueError(f"no layers read from {lyp_path}")
    return numbers


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def base_layer_indexes(layout, routing):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer not in routing]


def base_cells(layout, indexes):
    """Names of cells with a base-layer shape in their own shapes or below them."""
    result = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = any(not cell.shapes(index).is_empty() for index in indexes)
        below = any(layout.cell(child).name in result for child in cell.each_child_cell())
        if own or below:
            result.add(cell.name)
    return result


def shape_key(layout, cell, indexes):
    keys = collections.Counter()
    for index in indexes:
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            keys[(info.layer, info.datatype, str(shape))] += 1
    return keys


def placements(layout, cell, keep):
    keys = collections.Counter()
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        if name not in keep:
            continue
        array = (inst.na, inst.nb, str(inst.da), str(inst.db)) if inst.is_regular_array() else ()
        keys[(name, str(inst.dcplx_trans)) + array] += 1
    return keys


def differences(label, base, eco, limit=20):
    lines = []
    for key, count in sorted((base - eco).items())[:limit]:
        lines.append(f"  only in base: {label} {' '.join(map(str, key))} x{count}")
    for key, count in sorted((eco - base).items())[:limit]:
        lines.append(f"  only in eco: {label} {' '.join(map(str, key))} x{count}")
    return lines


def compare(base_path, eco_path, top, routing):
    base = load(base_path)
    eco = load(eco_path)
    report = []
    failed = False

    for layout, path in ((base, base_path), (eco, eco_path)):
        if not layout.has_cell(top):
            raise ValueError(f"{path} has no cell {top}")

    base_indexes = base_layer_indexes(base, routing)
    eco_indexes = base_layer_indexes(eco, routing)
    base_layers = {(base.get_info(i).layer, base.get_info(i).datatype) for i in base_indexes}
    eco_layers = {(eco.get_info(i).layer, eco.get_info(i).datatype) for i in eco_indexes}
    report.append(f"base layers compared: {len(base_layers | eco_layers)}")

    base_keep = base_cells(base, base_indexes)
    eco_keep = base_cells(eco, eco_indexes)

    # cells reached from the top in either layout
    def reached(layout, keep):
        names = set()
        start = layout.cell(top)
        names.add(start.name)
        for index in start.called_cells():
            name = layout.cell(index).name
            if name in keep:
                names.add(name)
        return names

    cells = reached(base, base_keep) | reached(eco, eco_keep)
    report.append(f"cells with base-layer shapes compared: {len(cells)}")
    instances = 0

    for name in sorted(cells):
        if not base.has_cell(name) or not eco.has_cell(name):
            failed = True
            side = "eco" if eco.has_cell(name) else "base"
            report.append(f"FAIL  cell {name}: only in {side}")
            continue
        base_cell = base.cell(name)
        eco_cell = eco.cell(name)
        lines = differences("shape", shape_key(base, base_cell, base_indexes), shape_key(eco, eco_cell, eco_indexes))
        if lines:
            failed = True
            report.append(f"FAIL  cell {name}: base-layer shapes differ")
            report.extend(lines)
        base_places = placements(base, base_cell, base_keep)
        eco_places = placements(eco, eco_cell, eco_keep)
        instances += sum(base_places.values())
        lines = differences("", base_places, eco_places)
        if lines:
            failed = True
            report.append(f"FAIL  cell {name}: placements differ")
            report.extend(lines)

    report.append(f"placements compared in the base: {instances}")
    report.append("FAIL  base layers differ" if failed else "PASS  base layers and placements match")
    return failed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()

    try:
        for path in (args.base, args.eco, args.layers):
            if not os.path.isfile(path):
                raise ValueError(f"missing file {path}")
        routing = routing_layers(args.layers)
        failed, report = compare(args.base, args.eco, args.top, routing)
    except Exception as error:  # any read or parse failure is a failed comparison
        print(f"ERROR  {error}", file=sys.stderr)
        return 2

    header = [f"base {args.base}", f"eco {args.eco}", f"top {args.top}",
              f"metal and via layers left out: {' '.join(map(str, sorted(routing)))}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + report) + "\n")
    print("\n".join(report[-30:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
