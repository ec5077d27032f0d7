#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Check, Def, box_of, statements

LANE_MASTER = "lzw_lane"
LANE_INSTANCE = re.compile(r"g_lane\[(\d+)\]\.u_lane$")
CLAMP_GATE = re.compile(r"g_lane\[(\d+)\]\.u_(east|west)_clamp\.g_bit\[\d+\]\.u_and$")
CLAMP_ENABLE = "g_lane[{lane}].u_{side}_clamp.clamp_open"
LANE_POWER = "VDD_LZ"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = macro["pins"].setdefault(words[1], {"direction": "INOUT", "use": "SIGNAL"})
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif pin is None and macros.get(words[1]) is macro:
                    macro = None
    return macros


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token.lstrip("\\")

    def peek():
        return tokens[position]

    def signal():
        if peek() == "{":
            take("{")
            items = []
            while peek() != "}":
                items += signal()
                if peek() == ",":
                    take(",")
            take("}")
            return items
        name = take()
        if "'" in name:
            return [None]
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            return bits(name, msb, lsb)
        return [name]

    def declaration(module, kind):
        msb = lsb = None
        if peek() == "[":
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
        while True:
            name = take()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
                module.widths[name] = bits(name, msb, lsb)
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                declaration(module, word)
            elif word == "assign":
                left = signal()
                take("=")
                right = signal()
                take(";")
                module.assigns += list(zip(left, right))
            else:
                instance = take()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = signal() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((word, instance, connections))
        take("endmodule")
        modules[module.name] = module
    return modules


class ListedCheck(Check):
    def __init__(self):
        super().__init__()
        self.lines = []

    def report(self, name, faults, detail=""):
        super().report(name, faults, detail)
        self.lines += [f"{name}: {fault}" for fault in faults]


# leaf connectivity of the top, each lane one instance whose pins take the lane's port directions
class Netlist:
    def __init__(self, top, lane, lefs):
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in top.assigns:
            if left and right:
                alias[root(left)] = root(right)
        self.masters = {}
        self.pins = defaultdict(list)
        self.net_of = {}
        for master, name, connections in top.instances:
            self.masters[name] = master
            for pin, nets in connections.items():
                if master == LANE_MASTER:
                    names = lane.widths[pin]
                    direction = lane.ports[pin].upper()
                elif master in lefs:
                    names = [pin]
                    direction = lefs[master]["pins"].get(pin, {}).get("direction", "INOUT")
                else:
                    raise ValueError(f"no LEF gives the pins of {master} ({name})")
                if len(names) != len(nets):
                    raise ValueError(f"{name}.{pin} has {len(nets)} bits for {len(names)}")
                for bit, net in zip(names, nets):
                    if net is None:
                        continue
                    net = root(net)
                    self.pins[net].append((name, bit, direction))
                    self.net_of[(name, bit)] = net
        for port, kind in top.ports.items():
            for bit in top.widths[port]:
                net = root(bit)
                self.pins[net].append(("", bit, {"input": "OUTPUT", "output": "INPUT"}.get(kind, "INOUT")))
                self.net_of[("", bit)] = net

    def loads(self, net):
        return [(name, pin) for name, pin, direction in self.pins[net] if direction != "OUTPUT"]

    def drivers(self, net):
        return [(name, pin) for name, pin, direction in self.pins[net] if direction == "OUTPUT"]


def check_outputs(check, netlist, lane):
    lanes = sorted((name for name, master in netlist.masters.items() if master == LANE_MASTER),
                   key=lambda name: int(LANE_INSTANCE.match(name).group(1)) if LANE_INSTANCE.match(name) else -1)
    outputs = [bit for port, kind in lane.ports.items() if kind == "output" for bit in lane.widths[port]]
    faults = [f"lane instance {name} is not named g_lane[i].u_lane" for name in lanes if not LANE_INSTANCE.match(name)]
    if not lanes:
        faults.append(f"no instance of {LANE_MASTER} in the top netlist")
    clamped = unused = 0
    buffered = []
    for name in lanes:
        match = LANE_INSTANCE.match(name)
        if not match:
            continue
        index = match.group(1)
        for output in outputs:
            net = netlist.net_of.get((name, output))
            if net is None or not netlist.loads(net):
                unused += 1
                continue
            reached = []
            chain = []
            front = [net]
            seen = set()
            while front:
                current = front.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, pin in netlist.loads(current):
                    master = netlist.masters.get(load, "output port")
                    gate = CLAMP_GATE.match(load)
                    if gate and gate.group(1) == index and pin in ("A", "B") and master.startswith("AND2"):
                        reached.append(load)
                    elif master.startswith(("BUF", "HB")) and pin == "A" and (load, "Y") in netlist.net_of:
                        chain.append(load)
                        front.append(netlist.net_of[(load, "Y")])
                    else:
                        target = f"{load}/{pin} ({master})" if load else f"output port {pin}"
                        faults.append(f"{name}/{output} reaches {target} unclamped")
            if chain:
                buffered.append(f"{name}/{output} drives always-on {', '.join(chain[:3])} ahead of its clamp")
            if reached:
                clamped += 1
    faults += buffered
    detail = f"{clamped} outputs of {len(lanes)} lanes enter their own clamps directly, {unused} drive nothing"
    check.report("lane outputs clamped", faults, detail)
    return lanes


def sources_of(netlist, lefs, lane_names, net):
    # registers, ports and lane pins behind a net, through combinational cells
    front = [net]
    seen = set()
    sources = set()
    while front:
        net = front.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for driver, pin in netlist.drivers(net):
            master = netlist.masters.get(driver, "input port")
            if driver in lane_names:
                sources.add(f"{driver}/{pin}")
            elif driver == "":
                sources.add(pin)
            elif lefs.get(master, {}).get("class", "").startswith("CORE") and \
                    not master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL", "ICG")):
                front += [netlist.net_of.get((driver, input_pin))
                          for input_pin, info in lefs[master]["pins"].items() if info["direction"] == "INPUT"]
            else:
                sources.add(driver)
    return sources


def check_enables(check, netlist, lanes, lefs):
    # Each clamp gate takes its lane's value on one input and, on the other, an enable that must come from
    # its own clamp register and never from a lane, or an unknown lane value could open the clamp while the
    # lane is off. Repair may swap the two inputs of a gate.
    faults = []
    gates = 0
    lane_names = set(lanes)
    for name in netlist.masters:
        gate = CLAMP_GATE.match(name)
        if not gate:
            continue
        gates += 1
        enable = CLAMP_ENABLE.format(lane=gate.group(1), side=gate.group(2))
        inputs = {pin: sources_of(netlist, lefs, lane_names, netlist.net_of.get((name, pin))) for pin in ("A", "B")}
        from_lanes = {pin: sorted(source for source in sources if source.split("/")[0] in lane_names)
                      for pin, sources in inputs.items()}
        enables = [pin for pin in inputs if not from_lanes[pin]]
        if not enables:
            faults.append(f"both inputs of {name} depend on lanes, {from_lanes['A'][0]} and {from_lanes['B'][0]}")
        elif not any(source.startswith(enable) for source in inputs[enables[0]]):
            faults.append(f"enable of {name} does not come from {enable}")
    if not gates:
        faults.append("no clamp gate found")
    check.report("clamp enables", faults, f"{gates} clamp gates, each enabled by its own clamp register")


class SupplyDef(Def):
    def parse(self, section, body):
        if section == "SPECIALNETS":
            self.supplies = {}
            for statement in statements(body):
                head = statement.split(" + ")[0]
                use = re.search(r"\+ USE (\w+)", statement)
                self.supplies[head.split()[1]] = {
                    "use": use.group(1) if use else "",
                    "connections": [(instance.replace("\\", ""), pin)
                                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]}
        super().parse(section, body)


def supply_of(design, component, pin):
    # an instance's own connection overrides a wildcard one
    for wanted in (component[0], "*"):
        for net, supply in design.supplies.items():
            if (wanted, pin) in supply["connections"]:
                return net
    return None


def check_lane_supply(check, lane_def, lefs):
    faults = []
    cells = 0
    for component in lane_def.components:
        pins = lefs[component[1]]["pins"]
        for pin, info in pins.items():
            if info["use"] != "POWER":
                continue
            cells += 1
            net = supply_of(lane_def, component, pin)
            if net != LANE_POWER:
                faults.append(f"{component[0]} ({component[1]}) has {pin} on {net or 'no net'}")
    for net, supply in lane_def.supplies.items():
        if supply["use"] == "POWER" and net != LANE_POWER:
            faults.append(f"the lane has a second power net {net}")
    check.report("lane supply", faults, f"{cells} power pins of {len(lane_def.components)} instances on {LANE_POWER}")


def check_top_placement(check, top_def, lefs):
    lanes = [component for component in top_def.components if component[1] == LANE_MASTER]
    boxes = [(lane[0], box_of(lane, lefs)) for lane in lanes]
    faults = []
    for component in top_def.components:
        if component[1] == LANE_MASTER:
            for pin, info in lefs[LANE_MASTER]["pins"].items():
                if info["use"] == "POWER" and supply_of(top_def, component, pin) != LANE_POWER:
                    faults.append(f"{component[0]} has {pin} on {supply_of(top_def, component, pin)}")
            continue
        box = box_of(component, lefs)
        for lane, lane_box in boxes:
            if box[0] < lane_box[2] - 0.001 and lane_box[0] < box[2] - 0.001 and \
                    box[1] < lane_box[3] - 0.001 and lane_box[1] < box[3] - 0.001:
                faults.append(f"{component[0]} ({component[1]}) is placed inside {lane}")
        for pin, info in lefs[component[1]]["pins"].items():
            if info["use"] == "POWER" and supply_of(top_def, component, pin) == LANE_POWER:
                faults.append(f"{component[0]} ({component[1]}) has {pin} on {LANE_POWER}")
    if not lanes:
        faults.append("no lane is placed in the top")
    detail = f"{len(top_def.components) - len(lanes)} top instances outside {len(lanes)} lanes, none on {LANE_POWER}"
    check.report("top placement and supply", faults, detail)


def main():
    parser = argparse.ArgumentParser(description="lane outputs pass their clamps, and no always-on cell is in a lane")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--faults", help="file for the whole list of faults")
    args = parser.parse_args()
    check = ListedCheck()
    try:
        lefs = read_lef_pins(args.lef)
        top = next(iter(read_verilog(args.top_netlist).values()))
        lane = read_verilog(args.lane_netlist)[LANE_MASTER]
        netlist = Netlist(top, lane, lefs)
        lanes = check_outputs(check, netlist, lane)
        check_enables(check, netlist, lanes, lefs)
        check_lane_supply(check, SupplyDef(args.lane_def), lefs)
        check_top_placement(check, SupplyDef(args.top_def), lefs)
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"FAIL  check could not run: {error!r}")
    if args.faults:
        with open(args.faults, "w") as listing:
            listing.writelines(line + "\n" for line in check.lines)
    print(f"{check.failed} of the clamp checks failed" if check.failed else "clamp checks passed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
