#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

from check_clamps import Netlist, read_lef_pins, read_verilog
from check_floorplan import Check

LANE_MASTER = "lzw_lane"
LIBERTY_KEYS = ("cell", "pin", "function", "ff", "latch", "statetable")

# options read, by kind
COMMANDS = {
    "upf_version": {},
    "set_design_top": {},
    "set": {},
    "create_supply_port": {"-direction": "value"},
    "create_supply_net": {"-domain": "value", "-reuse": "flag"},
    "connect_supply_net": {"-ports": "list"},
    "create_power_domain": {"-elements": "list", "-include_scope": "flag"},
    "set_domain_supply_net": {"-primary_power_net": "value", "-primary_ground_net": "value"},
    "set_isolation": {"-domain": "value", "-elements": "list", "-applies_to": "value", "-clamp_value": "value",
                      "-isolation_power_net": "value", "-isolation_ground_net": "value", "-location": "value"},
    "set_isolation_control": {"-domain": "value", "-isolation_signal": "value", "-isolation_sense": "value",
                              "-location": "value"},
    "map_isolation_cell": {"-domain": "value", "-lib_cells": "list"},
    "add_port_state": {"-state": "lists"},
    "create_pst": {"-supplies": "list"},
    "add_pst_state": {"-pst": "value", "-state": "list"},
    "add_power_state": {"-state": "lists"},
}
POSITIONALS = {"set": 2}


class Unparsed(Exception):
    pass


# A bracket outside braces is refused, because any Tcl reader of the file would run it as a command.
def tcl_commands(text):
    position = 0
    line = 1
    length = len(text)
    while position < length:
        while position < length and text[position] in " \t\n;":
            line += text[position] == "\n"
            position += 1
        if position >= length:
            return
        if text[position] == "#":
            while position < length and text[position] != "\n":
                position += 1
            continue
        start = line
        words = []
        while position < length and text[position] not in "\n;":
            character = text[position]
            if character in " \t":
                position += 1
            elif text.startswith("\\\n", position):
                position += 2
                line += 1
            elif character == "{":
                depth = 1
                end = position + 1
                while end < length and depth:
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    end += 1
                if depth:
                    raise Unparsed(f"line {start}: open brace without its close")
                words.append(("literal", text[position + 1:end - 1]))
                line += text.count("\n", position, end)
                position = end
                if position < length and text[position] not in " \t\n;":
                    raise Unparsed(f"line {line}: characters after a close brace")
            elif character == '"':
                end = text.find('"', position + 1)
                if end < 0:
                    raise Unparsed(f"line {start}: open quote without its close")
                words.append(("substituted", text[position + 1:end]))
                line += text.count("\n", position, end)
                position = end + 1
            else:
                end = position
                while end < length and text[end] not in " \t\n;" and not text.startswith("\\\n", end):
                    end += 1
                words.append(("substituted", text[position:end]))
                position = end
        yield start, words


def tcl_list(text):
    return [word for _, words in tcl_commands(text.replace("\n", " ")) for _, word in words]


class PowerIntent:
    def __init__(self, path):
        self.variables = {}
        self.design_top = None
        self.nets = []
        self.domains = {}
        self.strategies = {}
        self.port_states = {}
        self.tables = {}
        self.power_states = {}
        self.commands = 0
        for line, words in tcl_commands(open(path).read()):
            try:
                self.command(line, [self.substitute(kind, word) for kind, word in words])
            except Unparsed as error:
                raise Unparsed(f"line {line}: {error}")
            self.commands += 1

    def substitute(self, kind, word):
        if kind == "literal":
            return word
        if "[" in word or "\\" in word:
            raise Unparsed(f"substitution in '{word}' is not read")

        def value(match):
            name = match.group(1) or match.group(2)
            if name not in self.variables:
                raise Unparsed(f"${name} is not set")
            return self.variables[name]
        return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, word)

    def command(self, line, words):
        name = words[0]
        if name not in COMMANDS:
            raise Unparsed(f"command {name} is not read")
        options = {}
        positionals = []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
                kind = COMMANDS[name].get(word)
                if kind is None:
                    raise Unparsed(f"{name} option {word} is not read")
                if kind == "flag":
                    options[word] = True
                    index += 1
                    continue
                if index + 1 >= len(words):
                    raise Unparsed(f"{name} {word} has no value")
                value = words[index + 1]
                if kind == "value":
                    options[word] = value
                elif kind == "list":
                    options[word] = tcl_list(value)
                else:
                    options.setdefault(word, []).append(tcl_list(value))
                index += 2
            else:
                positionals.append(word)
                index += 1
        if len(positionals) != POSITIONALS.get(name, 1):
            raise Unparsed(f"{name} takes {POSITIONALS.get(name, 1)} names, {len(positionals)} given")
        getattr(self, "on_" + name, lambda *_: None)(positionals, options)

    def on_set_design_top(self, names, options):
        self.design_top = names[0]

    def on_set(self, names, options):
        self.variables[names[0]] = names[1]

    def on_create_supply_net(self, names, options):
        self.nets.append(names[0])

    def on_create_power_domain(self, names, options):
        self.domains[names[0]] = {"elements": options.get("-elements", []),
                                  "include_scope": options.get("-include_scope", False),
                                  "power": None, "ground": None}

    def on_set_domain_supply_net(self, names, options):
        domain = self.domain(names[0])
        domain["power"] = options.get("-primary_power_net")
        domain["ground"] = options.get("-primary_ground_net")

    def domain(self, name):
        if name not in self.domains:
            raise Unparsed(f"domain {name} is not created")
        return self.domains[name]

    def on_set_isolation(self, names, options):
        self.domain(options.get("-domain", ""))
        self.strategies[names[0]] = {"domain": options["-domain"], "elements": options.get("-elements", []),
                                     "applies_to": options.get("-applies_to", "outputs"),
                                     "clamp": options.get("-clamp_value"),
                                     "power": options.get("-isolation_power_net"),
                                     "location": options.get("-location"),
                                     "signal": None, "sense": None, "cells": None}

    def strategy(self, name, options):
        strategy = self.strategies.get(name)
        if strategy is None or strategy["domain"] != options.get("-domain"):
            raise Unparsed(f"strategy {name} of domain {options.get('-domain')} is not set")
        return strategy

    def on_set_isolation_control(self, names, options):
        strategy = self.strategy(names[0], options)
        strategy["signal"] = options.get("-isolation_signal")
        strategy["sense"] = options.get("-isolation_sense", "high")

    def on_map_isolation_cell(self, names, options):
        self.strategy(names[0], options)["cells"] = options.get("-lib_cells", [])

    def on_add_port_state(self, names, options):
        states = self.port_states.setdefault(names[0], {})
        for state in options.get("-state", []):
            if len(state) != 2:
                raise Unparsed(f"port state {state} is not a name and a value")
            states[state[0]] = None if state[1] == "off" else float(state[1])

    def on_create_pst(self, names, options):
        self.tables[names[0]] = {"supplies": options.get("-supplies", []), "states": {}}

    def on_add_pst_state(self, names, options):
        table = self.tables.get(options.get("-pst"))
        if table is None:
            raise Unparsed(f"table {options.get('-pst')} is not created")
        table["states"][names[0]] = options.get("-state", [])

    def on_add_power_state(self, names, options):
        states = self.power_states.setdefault(names[0], {})
        for state in options.get("-state", []):
            fields = {}
            for index in range(1, len(state), 2):
                if state[index] not in ("-supply_expr", "-logic_expr", "-simstate") or index + 1 >= len(state):
                    raise Unparsed(f"state {state[0]} of {names[0]}: {state[index]} is not read")
                fields[state[index]] = state[index + 1]
            states[state[0]] = fields


# add_power_state expressions
SUPPLY_TERM = re.compile(r"\s*(power|ground)\s*==\s*`\{\s*(FULL_ON|OFF)\s*(?:,\s*([0-9.]+))?\s*\}\s*$")
LOGIC_TERM = re.compile(r"\s*([\w.]+)\.primary\s*==\s*(\w+)\s*$")


def check_states(check, intent):
    faults = []
    top = [name for name, domain in intent.domains.items() if domain["include_scope"]]
    if len(top) != 1:
        faults.append(f"{len(top)} domains hold the top scope")
    for name, domain in intent.domains.items():
        for net in (domain["power"], domain["ground"]):
            if net not in intent.nets:
                faults.append(f"{name} is on {net}, which is not a supply net")

    # domain supply states
    off_domains = set()
    for name, domain in intent.domains.items():
        supply_states = intent.power_states.get(name + ".primary", {})
        if not supply_states:
            faults.append(f"{name}.primary has no power state")
        for state, fields in supply_states.items():
            terms = fields.get("-supply_expr", "").split("&&")
            for term in terms:
                match = SUPPLY_TERM.match(term)
                if not match:
                    raise Unparsed(f"supply expression of {name}.primary {state}: '{term.strip()}'")
                function, level, volts = match.groups()
                net = domain[function]
                known = intent.port_states.get(net, {})
                if level == "OFF":
                    off_domains.add(name)
                    if None not in known.values():
                        faults.append(f"{name}.primary {state} takes {net} off, which has no off state")
                elif volts is None or all(value is None or abs(value - float(volts)) > 1e-6
                                          for value in known.values()):
                    faults.append(f"{name}.primary {state} puts {net} at {volts} V, which no port state gives")
        for state, fields in intent.power_states.get(name, {}).items():
            match = LOGIC_TERM.match(fields.get("-logic_expr", ""))
            if not match or match.group(1) != name or match.group(2) not in supply_states:
                faults.append(f"{name} {state} is not one state of {name}.primary")
    for name in top:
        if name in off_domains:
            faults.append(f"the top domain {name} has an off state")

    # power state table
    if not intent.tables:
        faults.append("no power state table")
    rows = 0
    always_on = {intent.domains[name]["power"] for name in top}
    always_on |= {strategy["power"] for strategy in intent.strategies.values()}
    for table_name, table in intent.tables.items():
        for net in sorted(always_on - set(table["supplies"])):
            faults.append(f"{table_name} has no column for {net}")
        for state, values in table["states"].items():
            rows += 1
            if len(values) != len(table["supplies"]):
                faults.append(f"{table_name} {state} has {len(values)} states for {len(table['supplies'])} supplies")
                continue
            level = {}
            for net, value in zip(table["supplies"], values):
                if value not in intent.port_states.get(net, {}):
                    faults.append(f"{table_name} {state}: {net} has no state {value}")
                level[net] = intent.port_states.get(net, {}).get(value)
            for name in top:
                if level.get(intent.domains[name]["power"], 0.0) is None:
                    faults.append(f"{table_name} {state} turns the top domain {name} off")
            for strategy_name, strategy in intent.strategies.items():
                if level.get(strategy["power"], 0.0) is None:
                    faults.append(f"{table_name} {state} turns off {strategy['power']}, which {strategy_name} needs")
        for name in off_domains:
            net = intent.domains[name]["power"]
            if net not in table["supplies"]:
                faults.append(f"{table_name} has no column for {net} of {name}")
            elif not any(intent.port_states.get(net, {}).get(values[table["supplies"].index(net)], 0.0) is None
                         for values in table["states"].values()):
                faults.append(f"{name} has an off state that no state of {table_name} reaches")
    switched = sorted(off_domains)
    detail = (f"{', '.join(top)} always on in {rows} table states; {len(switched)} domains switched "
              f"({switched[0]} to {switched[-1]})" if switched else "no switched domain")
    check.report("power states", faults, detail)


# The control signal names a net inside an RTL instance. Synthesis flattens that instance, so the net
# itself is gone from the netlist, but the instance's cells keep its name as a prefix.
def check_controls(check, intent, rtl_files):
    text = "\n".join(re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S) for path in rtl_files)
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)}
    faults = []
    signals = set()
    for name, strategy in intent.strategies.items():
        if not strategy["signal"] or "/" not in strategy["signal"]:
            faults.append(f"{name} has no control signal of the form instance/net")
            continue
        instance, net = strategy["signal"].rsplit("/", 1)
        leaf = re.split(r"[./]", instance)[-1]
        pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*" + re.escape(leaf) + r"\s*\("
        masters = {match.group(1) for body in modules.values() for match in re.finditer(pattern, body)}
        if len(masters) != 1 or next(iter(masters)) not in modules:
            faults.append(f"{name}: the RTL instantiates {leaf} as {sorted(masters) or 'nothing'}")
            continue
        body = modules[masters.pop()]
        if not re.search(r"\b(logic|wire|reg|input|output)\b[^;]*\b" + re.escape(net) + r"\b", body):
            faults.append(f"{name}: {net} is not declared in the module of {leaf}")
        signals.add(strategy["signal"])
    check.report("control signals in the RTL", faults, f"{len(signals)} control nets, each declared in its module")


def read_functions(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                text = line.lstrip()
                if not text.startswith(LIBERTY_KEYS):
                    continue
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cell["sequential"] = True
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"function '{expression}' is not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = negated()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= negated()
        return value

    def negated():
        if peek() == "!":
            take()
            return 1 - negated()
        value = atom()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def atom():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"function '{expression}' is not read")
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    value = either()
    if position != len(tokens):
        raise ValueError(f"function '{expression}' is not read")
    return value


class Mismatch(Exception):
    pass


class Cone:
    def __init__(self, netlist, functions, lanes, control, test_port):
        self.netlist = netlist
        self.functions = functions
        self.lanes = lanes
        self.control = control + "."
        self.test_port = test_port

    # net value for one setting of the control registers and the test port
    def value(self, net, register, test, depth=0):
        if net is None or depth > 64:
            raise Mismatch("an enable input is tied or loops")
        drivers = self.netlist.drivers(net)
        if len(drivers) != 1:
            raise Mismatch(f"net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "":
            if pin != self.test_port:
                raise Mismatch(f"port {pin} reaches an enable")
            return test
        if instance in self.lanes:
            raise Mismatch(f"lane pin {instance}/{pin} reaches an enable")
        master = self.netlist.masters[instance]
        cell = self.functions.get(master)
        if cell is None or (not cell["sequential"] and pin not in cell["outputs"]):
            raise ValueError(f"no function for {master}/{pin}")
        if cell["sequential"]:
            if not instance.startswith(self.control):
                raise Mismatch(f"register {instance} outside {self.control[:-1]} reaches an enable")
            if pin not in ("Q", "QN"):
                raise ValueError(f"register output {master}/{pin} is not read")
            return register if pin == "Q" else 1 - register
        inputs = {name: self.value(self.netlist.net_of.get((instance, name)), register, test, depth + 1)
                  for name in set(re.findall(r"[A-Za-z_]\w*", cell["outputs"][pin]))}
        return evaluate(cell["outputs"][pin], inputs)


def strategy_of(intent, domain_name, instance, port):
    # named ports before the domain's outputs
    names = (f"{instance}/{port}", f"{instance}/{port.split('[')[0]}")
    named = [name for name, strategy in intent.strategies.items()
             if strategy["domain"] == domain_name and any(element in names for element in strategy["elements"])]
    general = [name for name, strategy in intent.strategies.items()
               if strategy["domain"] == domain_name and not strategy["elements"] and
               strategy["applies_to"] in ("outputs", "both")]
    chosen = named or general
    if len(chosen) != 1:
        raise Mismatch(f"{instance}/{port} falls under {len(chosen)} strategies ({', '.join(chosen) or 'none'})")
    return chosen[0]


def check_netlist(check, intent, netlist, functions, outputs, label, test_port, module):
    lanes = sorted(name for name, master in netlist.masters.items() if master == LANE_MASTER)

    # domains against lane instances
    faults = []
    if intent.design_top != module:
        faults.append(f"set_design_top names {intent.design_top}, but {label} holds {module}")
    domain_of = {}
    for name, domain in intent.domains.items():
        for element in domain["elements"]:
            if element not in netlist.masters:
                faults.append(f"{name} element {element} is no instance of {label}")
            elif element in domain_of:
                faults.append(f"{element} is in {domain_of[element]} and {name}")
            else:
                domain_of[element] = name
    top = next((name for name, domain in intent.domains.items() if domain["include_scope"]), None)
    for lane in lanes:
        if lane not in domain_of:
            faults.append(f"{lane} is in no lane domain, so it would stay in {top}")
        elif intent.domains[domain_of[lane]]["power"] == intent.domains.get(top, {}).get("power"):
            faults.append(f"{lane} is on the top's supply")
    for element, name in domain_of.items():
        if netlist.masters.get(element) != LANE_MASTER:
            faults.append(f"{name} holds {element}, which is not a lane")
    check.report(f"domains in {label}", faults, f"{len(lanes)} lane instances, each in a domain off the top's supply")

    # lane outputs into their clamps
    faults = []
    counts = {}
    unused = 0
    for lane in lanes:
        domain_name = domain_of.get(lane)
        if domain_name is None:
            continue
        for port in outputs:
            try:
                strategy_name = strategy_of(intent, domain_name, lane, port)
                strategy = intent.strategies[strategy_name]
                if strategy["location"] != "parent" or strategy["clamp"] not in ("0", "1") or \
                        strategy["sense"] not in ("low", "high") or not strategy["signal"] or not strategy["cells"]:
                    raise Mismatch(f"{strategy_name} lacks a parent location, clamp value, sense, signal or cell")
                net = netlist.net_of.get((lane, port))
                loads = netlist.loads(net) if net else []
                if not loads:
                    unused += 1
                    continue
                control = strategy["signal"].rsplit("/", 1)[0]
                for gate, pin in loads:
                    master = netlist.masters.get(gate, "a port")
                    if not gate.startswith(control + "."):
                        raise Mismatch(f"{lane}/{port} enters {gate}/{pin} ({master}), not a cell of {control} "
                                       f"that {strategy_name} names")
                    if master not in strategy["cells"]:
                        raise Mismatch(f"{lane}/{port} enters {gate} ({master}), not a cell of {strategy_name}")
                    check_gate(netlist, functions, lanes, control, test_port, strategy, gate, pin)
                counts[strategy_name] = counts.get(strategy_name, 0) + 1
            except Mismatch as error:
                faults.append(str(error))
    detail = (f"{sum(counts.values())} lane outputs into the clamp cells of {len(counts)} strategies, "
              f"each closed to its clamp value by its own control instance and opened by {test_port}")
    if unused:
        detail += f"; {unused} outputs drive nothing"
    check.report(f"isolation in {label}", faults, detail)


def check_gate(netlist, functions, lanes, control, test_port, strategy, gate, data_pin):
    cell = functions.get(netlist.masters[gate])
    if cell is None or len(cell["outputs"]) != 1:
        raise ValueError(f"no single output function for {netlist.masters[gate]}")
    function = next(iter(cell["outputs"].values()))
    others = sorted(set(re.findall(r"[A-Za-z_]\w*", function)) - {data_pin})
    if len(others) != 1:
        raise Mismatch(f"{gate} has {len(others)} inputs besides the lane's")
    cone = Cone(netlist, functions, lanes, control, test_port)
    clamp = int(strategy["clamp"])
    closed = 0 if strategy["sense"] == "low" else 1
    for register, test, state in ((0, 0, "isolated"), (1, 0, "released"), (0, 1, "in test mode"),
                                  (1, 1, "in test mode")):
        enable = cone.value(netlist.net_of.get((gate, others[0])), register, test)
        results = [evaluate(function, {data_pin: data, others[0]: enable}) for data in (0, 1)]
        if state == "isolated" and (enable != closed or results != [clamp, clamp]):
            raise Mismatch(f"{gate} isolated gives {results} with its enable at {enable}, where "
                           f"sense {strategy['sense']} and clamp {clamp} are stated")
        if state != "isolated" and (enable == closed or results != [0, 1]):
            raise Mismatch(f"{gate} does not pass the lane's value {state}")


def main():
    parser = argparse.ArgumentParser(description="the power intent against the top's netlists")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top-netlist", nargs="+", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL that declares the control nets")
    parser.add_argument("--test-port", default="scan_mode", help="port that opens every clamp")
    args = parser.parse_args()
    check = Check()
    try:
        try:
            intent = PowerIntent(args.upf)
            print(f"PASS  power intent read: {intent.commands} commands, {len(intent.domains)} domains, "
                  f"{len(intent.strategies)} isolation strategies")
            check_states(check, intent)
        except Unparsed as error:
            print(f"FAIL  power intent read: {args.upf} {error}")
            sys.exit(1)
        check_controls(check, intent, args.rtl)
        lefs = read_lef_pins(args.lef)
        functions = read_functions(args.liberty)
        lane = read_verilog(args.lane_netlist)[LANE_MASTER]
        outputs = [bit for port, kind in lane.ports.items() if kind == "output" for bit in lane.widths[port]]
        for path in args.top_netlist:
            top = next(iter(read_verilog(path).values()))
            check_netlist(check, intent, Netlist(top, lane, lefs), functions, outputs, path, args.test_port, top.name)
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"{check.failed} of the power intent checks failed" if check.failed else "power intent checks passed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
