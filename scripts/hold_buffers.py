#!/usr/bin/env python3
"""Hold buffers of a routed level: how many the flow's hold repair left, their cell area, and the most that
stand on one path, from the level's DEF and the LEFs of its cells and blocks.

A hold buffer is an instance that the repair named hold<number>. A path runs from an input port, a register
or a block's output through combinational cells to a register, a block or an output port; the chain of a
path is the number of hold buffers on it. The report gives the longest chain with its buffers, start and
end, and the inputs that feed most of them. It fails on a missing or unreadable input, a component whose
master no LEF gives, a pin without a direction and a loop through combinational cells."""
import argparse
import collections
import re
import sys

HOLD = re.compile(r"^hold\d+$")
# cells that start and end paths: registers, latches, clock gates, ties and blocks
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL|TIEHI|TIELO)")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """{master: (class, width, height, {pin: direction})}"""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, pin = words[1], None
                    macros[name] = ["", 0.0, 0.0, {}]
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name][0] = words[1]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name][1], macros[name][2] = float(words[1]), float(words[3])
                elif name and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macros[name][3][pin] = None
                elif name and pin and words[0] == "DIRECTION":
                    macros[name][3][pin] = words[1]
                elif name and words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not macros:
        raise Unreadable("no MACRO in the LEFs")
    return {name: tuple(values) for name, values in macros.items()}


def read_def(path):
    """(components {name: master}, nets [(name, [(instance or 'PIN', pin)])], dbu)"""
    components = {}
    nets = []
    dbu = None
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", whole)
                if not match:
                    raise Unreadable(f"unparsed component: {whole[:80]}")
                components[match.group(1)] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", whole)
                if not match:
                    raise Unreadable(f"unparsed net: {whole[:80]}")
                head = whole.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets.append((match.group(1), pins))
    if dbu is None or not components or not nets:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS or NETS")
    return components, nets, dbu


def unescape(name):
    return name.replace("\\", "")


def analyse(components, nets, macros):
    drivers = {}   # net -> (instance or None for a port, name)
    loads = collections.defaultdict(list)   # instance -> input nets
    for net, pins in nets:
        for instance, pin in pins:
            if instance == "PIN":
                # an input port drives its net; an output port is a load that ends paths
                continue
            master = components.get(instance)
            if master is None:
                raise Unreadable(f"net {net} names an instance {instance} that COMPONENTS lacks")
            direction = macros[master][3].get(pin)
            if direction is None:
                if pin in macros[master][3]:
                    raise Unreadable(f"{master} pin {pin} has no direction")
                continue   # supply pins and others that the LEF leaves out of signals
            if direction == "OUTPUT":
                drivers[net] = instance
            elif direction == "INPUT":
                loads[instance].append(net)
    ports = {net: next(p for i, p in pins if i == "PIN") for net, pins in nets if any(i == "PIN" for i, _ in pins)}

    def breaks(instance):
        master = components[instance]
        return macros[master][0].startswith("BLOCK") or bool(SEQUENTIAL.match(master))

    # the longest chain that ends at each instance's output, by depth-first search without recursion
    best = {}
    origin = {}
    for start in components:
        if start in best:
            continue
        stack = [(start, False)]
        on_stack = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in best:
                continue
            if breaks(instance):
                best[instance] = (0, [], instance)
                continue
            inputs = [drivers.get(net) for net in loads[instance]]
            if not expanded:
                if instance in on_stack:
                    raise Unreadable(f"a combinational loop through {instance}")
                on_stack.add(instance)
                stack.append((instance, True))
                stack.extend((driver, False) for driver in inputs if driver and driver not in best)
                continue
            on_stack.discard(instance)
            chain, start_name = [], None
            for net, driver in zip(loads[instance], inputs):
                if driver is None:
                    candidate = (0, [], ports.get(net, net))
                else:
                    candidate = best[driver]
                if start_name is None or candidate[0] > len(chain):
                    chain, start_name = candidate[1], candidate[2]
            own = [instance] if HOLD.match(instance) else []
            best[instance] = (len(chain) + len(own), chain + own, start_name)

    # paths end at inputs of registers and blocks, and at output ports
    longest = (0, [], None, None)
    for instance, nets_in in loads.items():
        if not breaks(instance):
            continue
        for net in nets_in:
            driver = drivers.get(net)
            if driver and best[driver][0] > longest[0]:
                longest = (best[driver][0], best[driver][1], best[driver][2], instance)
    for net, port in ports.items():
        driver = drivers.get(net)
        if driver and not breaks(driver) and best[driver][0] > longest[0]:
            longest = (best[driver][0], best[driver][1], best[driver][2], port)
    return longest


def main():
    parser = argparse.ArgumentParser(description="count a routed level's hold buffers and their longest chain")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        macros = read_lefs(args.lef)
        components, nets, dbu = read_def(args.def_file)
        missing = sorted({master for master in components.values() if master not in macros})
        if missing:
            raise Unreadable(f"no LEF gives {', '.join(missing[:5])}")
        holds = {name: master for name, master in components.items() if HOLD.match(name)}
        area = sum(macros[master][1] * macros[master][2] for master in holds.values())
        length, chain, start, end = analyse(components, nets, macros)
    except (OSError, Unreadable, ValueError) as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1
    masters = collections.Counter(holds.values())
    lines = [
        f"def {args.def_file}",
        f"hold_buffers {len(holds)}",
        f"hold_buffer_area_um2 {area:.2f}",
        f"longest_chain {length}",
        f"longest_chain_start {unescape(start) if start else '-'}",
        f"longest_chain_end {unescape(end) if end else '-'}",
        f"longest_chain_buffers {' '.join(chain) if chain else '-'}",
    ]
    lines += [f"master {master} {count}" for master, count in sorted(masters.items())]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
