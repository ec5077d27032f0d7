#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# plan targets
LANE_UTILIZATION_PCT = (53.0, 2.0)
LANE_SRAMS = 12
TOP_CHANNEL_MAX_UM = 10.0
TOP_STRIP_UM = {"west": 50.0, "east": 50.0, "north": 60.0}
TOP_STRIP_TOLERANCE_UM = 15.0
BUMP_PITCH_UM = 50.0


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def statements(lines):
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


class Def:
    def __init__(self, path):
        self.components = []
        self.pins = []
        self.blockages = []
        self.supply_layers = set()
        self.nets = {}
        self.rows = []
        self.pin_nets = {}
        section = None
        body = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.dbu = float(words[3])
            elif words[0] == "ROW":
                self.rows.append((words[2], int(words[3]) / self.dbu, int(words[4]) / self.dbu,
                                  int(words[7]), int(words[11]) / self.dbu))
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                self.die = [number / self.dbu for number in numbers]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                body = []
            elif section and words[0] == "END" and len(words) > 1 and words[1] == section:
                self.parse(section, body)
                section = None
            elif section:
                body.append(line)

    def parse(self, section, body):
        for statement in statements(body):
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    self.components.append((name.replace("\\", ""), master, int(x) / self.dbu,
                                            int(y) / self.dbu, orient))
            elif section == "PINS":
                name = statement.split()[1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                net = re.search(r"\+ NET (\S+)", statement)
                if net:
                    self.pin_nets[name] = net.group(1).replace("\\", "")
                if layer and place and "USE POWER" not in statement and "USE GROUND" not in statement:
                    self.pins.append((name, layer.group(1), int(place.group(1)) / self.dbu,
                                      int(place.group(2)) / self.dbu))
            elif section == "BLOCKAGES":
                match = re.match(r"- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if match:
                    self.blockages.append(tuple(int(value) / self.dbu for value in match.groups()))
            elif section == "SPECIALNETS":
                self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d) ", statement))
            elif section == "NETS":
                self.nets[statement.split()[1]] = [(instance.replace("\\", ""), pin) for instance, pin
                                                    in re.findall(r"\( (\S+) (\S+) \)", statement)]


class Check:
    def __init__(self):
        self.failed = 0

    def report(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: " + "; ".join(faults[:8]) + (f" and {len(faults) - 8} more" if len(faults) > 8 else ""))
        else:
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))


def box_of(component, lefs):
    name, master, x, y, orient = component
    width, height = lefs[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


def pin_side(pin, die):
    name, layer, x, y = pin
    sides = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(sides, key=sides.get)


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def core_of(design, lefs):
    boxes = [(x, y, x + count * step, y + lefs[site]["size"][1]) for site, x, y, count, step in design.rows]
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def check_common(check, design, lefs, settings, macro_master):
    core = core_of(design, lefs)
    cells = [c for c in design.components if lefs[c[1]]["class"].startswith("CORE")]
    macros = [c for c in design.components if c[1] == macro_master]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(lefs[c[1]]["size"][0] * lefs[c[1]]["size"][1] for c in cells + macros)

    # keep-outs
    halo = float(settings["macro_halo"])
    faults = []
    for macro in macros:
        box = box_of(macro, lefs)
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(b[0] <= ring[0] + 0.01 and b[1] <= max(ring[1], core[1]) + 0.01 and b[2] >= ring[2] - 0.01
                   and b[3] >= min(ring[3], core[3]) - 0.01 for b in design.blockages):
            faults.append(f"{macro[0]} has no placement blockage over its {halo} um halo")
    intruders = []
    boxes = [box_of(macro, lefs) for macro in macros]
    for cell in cells:
        cell_box = box_of(cell, lefs)
        for box in boxes:
            if overlaps(cell_box, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                intruders.append(cell[0])
                break
    faults += [f"cell {name} inside a macro halo" for name in intruders]
    check.report("keep-outs", faults, f"{len(macros)} macros, halo {halo} um, no cell inside")

    # routing layers
    top = settings["max_layer"]
    faults = [f"pin {p[0]} on {p[1]}" for p in design.pins if layer_index(p[1]) > layer_index(top)]
    supply_top = max(design.supply_layers, key=layer_index) if design.supply_layers else "none"
    if supply_top != settings["supply_top_layer"]:
        faults.append(f"supply grid ends on {supply_top}, not {settings['supply_top_layer']}")
    check.report("routing layers", faults, f"signals up to {top}, supplies up to {supply_top}")

    # scan: every scan input reaches a scan flop or a block's scan input, and every scan output is driven by
    # a scan flop or a block's scan output, through buffers and clamps
    masters = {c[0]: c[1] for c in design.components}
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    block = settings.get("lane_master", "")

    def reaches_scan_input(net, depth=0):
        for instance, pin in design.nets.get(net, []):
            master = masters.get(instance, "")
            if (pin == "SI" and master.startswith("SDF")) or (master == block and pin.startswith("scan_in")):
                return True
            if depth < 64 and pin == "A" and master.startswith(("BUF", "INV", "HB")):
                if reaches_scan_input(pin_net.get((instance, "Y")), depth + 1):
                    return True
        return False

    def driven_by_scan_output(net, depth=0):
        for instance, pin in design.nets.get(net, []):
            master = masters.get(instance, "")
            if (pin == "QN" and master.startswith("SDF")) or (master == block and pin.startswith("scan_out")):
                return True
            if depth < 64 and pin == "Y" and master.startswith(("BUF", "INV", "HB", "AND2")):
                return driven_by_scan_output(pin_net.get((instance, "A")), depth + 1)
        return False

    flops = [c for c in cells if c[1].startswith(("DFF", "ASYNC_DFF"))]
    scan = [c for c in cells if c[1].startswith("SDF")]
    faults = [f"plain flop {c[0]} ({c[1]})" for c in flops]
    if not scan:
        faults.append("no scan flop")
    ports = {pin[0] for pin in design.pins}
    scan_ins = sorted(port for port in ports if port.startswith("scan_in["))
    scan_outs = sorted(port for port in ports if port.startswith("scan_out["))
    faults += [f"{port} reaches no scan input" for port in scan_ins
               if not reaches_scan_input(design.pin_nets.get(port))]
    faults += [f"{port} is driven by no scan output" for port in scan_outs
               if not driven_by_scan_output(design.pin_nets.get(port))]
    check.report("scan", faults, f"{len(scan)} scan flops, {len(scan_ins)} chains stitched")
    return cells, macros, core, core_area, used


def check_lane(check, design, lefs, settings):
    settings["macro_halo"] = settings["sram_halo"]
    cells, srams, core, core_area, used = check_common(check, design, lefs, settings, settings["sram_master"])

    utilization = 100.0 * used / core_area
    target, tolerance = LANE_UTILIZATION_PCT
    faults = [] if abs(utilization - target) <= tolerance else [f"{utilization:.1f}% against {target}% +- {tolerance}"]
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    if not 1.8 <= width / height <= 2.2:
        faults.append(f"outline {width:.1f} x {height:.1f} um is not about twice as wide as tall")
    check.report("utilization", faults, f"{utilization:.1f}% of a {width:.1f} x {height:.1f} um lane")

    # SRAM rows: six on each core edge, in facing pairs MY then R0 with the channel between them
    faults = []
    if len(srams) != LANE_SRAMS:
        faults.append(f"{len(srams)} SRAMs, {LANE_SRAMS} expected")
    pitch = float(settings["sram_pin_pitch"])
    channel = float(settings["sram_channel"])
    south = sorted((s for s in srams if box_of(s, lefs)[1] - core[1] < pitch), key=lambda s: s[2])
    north = sorted((s for s in srams if core[3] - box_of(s, lefs)[3] < pitch), key=lambda s: s[2])
    for row, members in (("south", south), ("north", north)):
        if len(members) != LANE_SRAMS // 2:
            faults.append(f"{len(members)} SRAMs on the {row} core edge")
        for left, right in zip(members[0::2], members[1::2]):
            if ORIENTATIONS[left[4]] != "MY" or ORIENTATIONS[right[4]] != "R0":
                faults.append(f"pair {left[0]}, {right[0]} is {ORIENTATIONS[left[4]]}, {ORIENTATIONS[right[4]]}")
            gap = box_of(right, lefs)[0] - box_of(left, lefs)[2]
            if abs(gap - channel) > 0.06:
                faults.append(f"pins of {left[0]} and {right[0]} face a channel of {gap:.2f} um")
    check.report("macro orientation", faults, f"{len(south)} south and {len(north)} north, facing pairs MY and R0")

    # pins in the band between the SRAM rows, in_* west and out_* east
    band = (max(box_of(s, lefs)[3] for s in south) if south else core[1],
            min(box_of(s, lefs)[1] for s in north) if north else core[3])
    faults = []
    for pin in design.pins:
        for side, patterns in (("west", settings["west_pins"]), ("east", settings["east_pins"])):
            if matches(pin[0], patterns):
                if pin_side(pin, design.die) != side:
                    faults.append(f"{pin[0]} on the {pin_side(pin, design.die)} edge")
                elif not band[0] <= pin[3] <= band[1]:
                    faults.append(f"{pin[0]} at y {pin[3]:.2f} outside the band {band[0]:.2f} to {band[1]:.2f}")
    check.report("pin sides", faults, f"west and east pins between y {band[0]:.2f} and {band[1]:.2f} um")


def auto_span(own, name, boxes, span):
    """A chain's port span where the settings give "auto": the chains on one edge split the lane column's
    height evenly from south to north in the order listed, and each chain's ports stand within span of the
    end of its part that the chain names."""
    edge = next(chain[2] for chain in own if chain[0] == name)
    end = next(chain[3] for chain in own if chain[0] == name)
    on_edge = [chain[0] for chain in own if chain[2] == edge]
    south, north = boxes[0][1], boxes[-1][3]
    part = (north - south) / len(on_edge)
    low = south + on_edge.index(name) * part
    return (low + part - span, low + part) if end == "north" else (low, low + span)


def check_top(check, design, lefs, settings):
    settings["macro_halo"] = settings["lane_halo"]
    cells, lanes, core, core_area, used = check_common(check, design, lefs, settings, settings["lane_master"])

    faults = []
    if not 6 <= len(lanes) <= 8:
        faults.append(f"{len(lanes)} lanes")
    boxes = sorted((box_of(lane, lefs) for lane in lanes), key=lambda box: box[1])
    faults += [f"{lane[0]} is {ORIENTATIONS[lane[4]]}" for lane in lanes if ORIENTATIONS[lane[4]] != "R0"]
    if boxes and len({round(box[0], 3) for box in boxes}) != 1:
        faults.append("lanes are not in one column")
    channels = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
    faults += [f"channel of {gap:.2f} um" for gap in channels if gap > TOP_CHANNEL_MAX_UM]
    if boxes:
        strips = {"west": boxes[0][0] - design.die[0], "east": design.die[2] - boxes[0][2],
                  "north": design.die[3] - boxes[-1][3]}
        for side, size in strips.items():
            if abs(size - TOP_STRIP_UM[side]) > TOP_STRIP_TOLERANCE_UM:
                faults.append(f"{side} strip of {size:.1f} um, {TOP_STRIP_UM[side]} planned")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    for size in (width, height):
        if abs(size / BUMP_PITCH_UM - round(size / BUMP_PITCH_UM)) > 1e-6:
            faults.append(f"die side {size:.3f} um is off the {BUMP_PITCH_UM} um bump grid")
    detail = f"{len(lanes)} lanes in one column, channels up to {max(channels, default=0):.2f} um"
    check.report("macro orientation", faults, detail)

    faults = []
    for pin in design.pins:
        for side in ("west", "east", "north"):
            if matches(pin[0], settings[f"{side}_pins"]) and pin_side(pin, design.die) != side:
                faults.append(f"{pin[0]} on the {pin_side(pin, design.die)} edge")

    # scan ports: the lanes' chains north, and each of the top's own chains on the edge that the settings
    # give it, within its span from the die's middle height
    own = settings.get("own_chains", [])
    if not own or len(own) % 6:
        faults.append("own_chains in the settings is not a list of six fields a chain")
        own = []
    own = [own[i:i + 6] for i in range(0, len(own), 6)]
    pins = {pin[0]: pin for pin in design.pins}
    chains = sum(1 for name in pins if name.startswith("scan_in["))
    first_own = chains - len(own)
    if first_own < 0 or any(f"scan_{way}[{k}]" not in pins for k in range(chains) for way in ("in", "out")):
        faults.append(f"{chains} scan inputs do not match the scan outputs and {len(own)} own chains")
    else:
        sides = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
        middle = (design.die[1] + design.die[3]) / 2
        lane_boxes = {lane[0]: box_of(lane, lefs) for lane in lanes}
        for k in range(chains):
            name, clock, edge, end, low, high = own[k - first_own] if k >= first_own else ("lane", "", "top", "-", "-", "-")
            if edge not in sides:
                faults.append(f"chain {k} ({name}) on an unknown edge {edge}")
                continue
            if k < first_own and settings.get("lane_chain_ports") == "beside":
                # beside its lane: in on the west edge and out on the east, within the lane's height
                lane = lane_boxes.get(f"g_lane[{k // 4}].u_lane")
                if lane is None:
                    faults.append(f"chain {k}: no lane g_lane[{k // 4}].u_lane")
                    continue
                for way, side in (("in", "west"), ("out", "east")):
                    pin = pins[f"scan_{way}[{k}]"]
                    if pin_side(pin, design.die) != side:
                        faults.append(f"{pin[0]} of lane chain {k} on the {pin_side(pin, design.die)} edge, not {side}")
                    elif not lane[1] <= pin[3] <= lane[3]:
                        faults.append(f"{pin[0]} of lane chain {k} at y {pin[3]:.2f}, outside its lane's "
                                      f"{lane[1]:.2f} to {lane[3]:.2f}")
                continue
            if end == "-":
                span = None
            elif low == "auto":
                span = auto_span(own, name, boxes, float(settings["chain_port_span"]))
            else:
                span = (middle + float(low), middle + float(high))
            for way in ("in", "out"):
                pin = pins[f"scan_{way}[{k}]"]
                if pin_side(pin, design.die) != sides[edge]:
                    faults.append(f"{pin[0]} of chain {k} ({name}) on the {pin_side(pin, design.die)} edge, not {sides[edge]}")
                elif span and not span[0] <= pin[3] <= span[1]:
                    faults.append(f"{pin[0]} of chain {k} ({name}) at y {pin[3]:.2f}, outside {span[0]:.2f}"
                                  f" to {span[1]:.2f}")
    where = "beside their lanes" if settings.get("lane_chain_ports") == "beside" else "north"
    check.report("pin sides", faults, f"streams west and east, ring and test controls north, {chains} scan chains "
                 f"({first_own} of the lanes {where}, the top's own on the edges of their regions)")
    check.report("utilization", [], f"{100.0 * used / core_area:.1f}% (no target at the top)")


def main():
    parser = argparse.ArgumentParser(description="hold a placed design and its flow settings to the floorplan")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, each over the one before")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        lefs = read_lefs(args.lef)
        design = Def(args.def_file)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  inputs: {error}")
    check = Check()
    try:
        (check_lane if args.level == "lane" else check_top)(check, design, lefs, settings)
    except (KeyError, ValueError, IndexError) as error:
        sys.exit(f"FAIL  check could not run: {error!r}")
    print(f"{check.failed} of the floorplan checks failed" if check.failed else "floorplan checks passed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
