#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER\w*|FILLERxp5\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_\w+\s")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|[^)]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*;\s*$", re.S)
ASSIGN = re.compile(rf"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    buffer = []
    for line in text.splitlines():
        buffer.append(line)
        if line.rstrip().endswith(";") or line.strip().startswith(("module", "endmodule")):
            yield "\n".join(buffer).strip()
            buffer = []


def bits(expression, widths):
    """Expands a connection into single-bit net names, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result += bits(part, widths)
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if constant:
        return [f"1'b{value}" for value in constant.group(2).rjust(int(constant.group(1)), "0")]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    select = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += character == "{"
        depth -= character == "}"
        current.append(character)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}

    def port_bits(self, port):
        if port in self.widths:
            high, low = self.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]


def read_modules(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(pathlib.Path(path).read_text()):
            if statement.startswith("module"):
                module = Module(statement.split()[1].split("(")[0])
                modules[module.name] = module
                continue
            if statement.startswith("endmodule") or module is None:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in (part.strip() for part in names.split(",")):
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                targets = bits(assign.group(1), module.widths)
                sources = bits(assign.group(2), module.widths)
                for target, source in zip(targets, sources):
                    module.driver[target] = ("assign", source)
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, name, body = instance.groups()
                pins = {pin: bits(net, module.widths) for pin, net in PIN.findall(body)}
                module.instances[name.strip()] = (cell, pins)
    return modules


def read_cell_outputs(path):
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", pathlib.Path(path).read_text(), re.S | re.M):
        names = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            names.update(part.strip() for part in declaration.split(","))
        outputs[match.group(1)] = names
    return outputs


def index_drivers(module, outputs_of):
    for name, (cell, pins) in module.instances.items():
        outputs = outputs_of(cell)
        for pin, nets in pins.items():
            if pin not in outputs:
                continue
            for position, net in enumerate(nets):
                module.driver[net] = ("instance", name, pin, position, len(nets))


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        for module in modules.values():
            index_drivers(module, self.outputs_of)

    def outputs_of(self, cell):
        if cell in self.cell_outputs:
            return self.cell_outputs[cell]
        if cell in self.modules:
            block = self.modules[cell]
            return {port for port, kind in block.directions.items() if kind == "output"}
        if cell.startswith("fakeram"):
            return {"rd_out"}
        raise KeyError(f"no model or netlist for cell {cell}")

    # The clamp's data input is the one that comes from a lane output through buffers alone. The placer may
    # swap the two inputs of an AND cell, so the pin name does not tell.
    def clamp_input(self, module, name, pins):
        found = []
        for pin in ("A", "B"):
            net = pins[pin][0]
            for _ in range(64):
                driver = module.driver.get(net)
                if driver is None:
                    break
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                cell = module.instances[driver[1]][0]
                if cell in self.modules:
                    found.append(pins[pin][0])
                    break
                if not cell.startswith(("BUF", "HB")):
                    break
                net = module.instances[driver[1]][1]["A"][0]
        if len(found) != 1:
            raise ValueError(f"{module.name}: AND cell {name} on the chain is not a lane clamp")
        return found[0]

    # walks back from net to start_net and returns (flops, inversions)
    def trace(self, module, net, start_net, clamps, blocks):
        flops = inversions = 0
        seen = set()
        while net != start_net:
            if net in seen:
                raise ValueError(f"{module.name}: loop at {net}")
            seen.add(net)
            driver = module.driver.get(net)
            if driver is None:
                raise ValueError(f"{module.name}: net {net} has no driver (chain broken)")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin, position, width = driver
            cell, pins = module.instances[name]
            kind = cell.split("_ASAP7_75t_")[0]
            if cell in self.modules:
                inner = self.modules[cell]
                port_bit = inner.port_bits(pin)[position] if width > 1 else pin
                if not pin.startswith("scan_out"):
                    raise ValueError(f"{module.name}: chain leaves {name} at {pin}")
                index = re.search(r"\[(\d+)\]", port_bit)
                inner_in = f"scan_in[{index.group(1)}]" if index else "scan_in"
                blocks.append(name)
                inner_flops, inner_inversions = self.trace(inner, port_bit, inner_in, clamps, blocks)
                flops += inner_flops
                inversions += inner_inversions
                net = bits_at(pins["scan_in"], inner.port_bits("scan_in"), inner_in)
            elif kind.startswith("SDF"):
                flops += 1
                inversions += pin == "QN"
                net = pins["SI"][0]
            elif kind.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif kind.startswith("INV"):
                inversions += 1
                net = pins["A"][0]
            elif kind.startswith("AND2"):
                clamps.append(name)
                net = self.clamp_input(module, name, pins)
            else:
                raise ValueError(f"{module.name}: chain meets {cell} {name} at {net}")
        return flops, inversions


def bits_at(connection, port_bits, port_bit):
    return connection[port_bits.index(port_bit)] if len(port_bits) > 1 else connection[0]


def command_strip(args):
    kept = dropped = 0
    with open(args.netlist) as source, open(args.output, "w") as target:
        target.write(f"// generated by tb/gate/netlist.py from {args.netlist}\n")
        for line in source:
            if PHYSICAL_ONLY.match(line):
                dropped += 1
                continue
            target.write(line)
            kept += 1
    print(f"netlist: {args.output}, {dropped} physical-only cells left out")


def command_chains(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top}")
    tracer = Tracer(modules, read_cell_outputs(args.cells))
    top = modules[args.top]
    outputs = top.port_bits("scan_out")
    words = []
    renamed = []
    failed = False
    for index, port_bit in enumerate(reversed(outputs)):
        clamps = []
        blocks = []
        try:
            flops, inversions = tracer.trace(top, port_bit, f"scan_in[{index}]", clamps, blocks)
        except ValueError as error:
            print(f"chain {index}: {error}")
            failed = True
            continue
        # a chain through a lane leaves it through exactly one clamp bit
        if len(clamps) != len(blocks):
            print(f"chain {index}: passes {len(blocks)} lane instances and {len(clamps)} clamps")
            failed = True
            continue
        if flops == 0:
            print(f"chain {index}: no scan flop between scan_in[{index}] and scan_out[{index}]")
            failed = True
            continue
        renamed += [name for name in clamps if "clamp" not in name]
        words.append((flops << 1) | (inversions & 1))
        through = f", through {blocks[0]} and clamp {clamps[0]}" if clamps else ""
        print(f"chain {index}: {flops} flops, {'inverting' if inversions & 1 else 'not inverting'}{through}")
    if renamed:
        print(f"note: {len(renamed)} clamp cells on the chains have lost the clamp's instance name: {' '.join(renamed)}")
    if failed:
        sys.exit(1)
    with open(args.output, "w") as target:
        target.write(f"// generated by tb/gate/netlist.py from {' '.join(args.netlist)}\n")
        for word in words:
            target.write(f"{word:08x}\n")


def command_break(args):
    """Connects one pin of the first instance whose name matches to another net, in a copy."""
    text = pathlib.Path(args.netlist).read_text()
    for match in re.finditer(rf"^\s*{IDENTIFIER}\s+({IDENTIFIER})\s*\(.*?\);", text, re.S | re.M):
        if not fnmatch.fnmatchcase(match.group(1).lstrip("\\").strip(), args.instance):
            continue
        statement = match.group(0)
        changed, count = re.subn(rf"\.{args.pin}\s*\(([^)]*)\)", f".{args.pin}({args.net})", statement)
        if count != 1:
            continue
        header = f"// generated by tb/gate/netlist.py from {args.netlist}: {args.pin} of {match.group(1).strip()} on {args.net}\n"
        pathlib.Path(args.output).write_text(header + text[:match.start()] + changed + text[match.end():])
        print(f"netlist: {args.output}, {args.pin} of {match.group(1).strip()} now on {args.net}")
        return
    sys.exit(f"break: no instance like {args.instance} with pin {args.pin}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    strip = commands.add_parser("strip")
    strip.add_argument("netlist")
    strip.add_argument("output")
    chains = commands.add_parser("chains")
    chains.add_argument("--top", required=True)
    chains.add_argument("--cells", required=True)
    chains.add_argument("--output", required=True)
    chains.add_argument("netlist", nargs="+")
    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--instance", required=True, help="name pattern of the instance")
    broken.add_argument("--pin", required=True)
    broken.add_argument("--net", required=True)
    args = parser.parse_args()
    {"strip": command_strip, "chains": command_chains, "break": command_break}[args.command](args)


if __name__ == "__main__":
    main()
