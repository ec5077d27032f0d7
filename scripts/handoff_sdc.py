#!/usr/bin/env python3
"""Stand-alone hand-off SDC of one level and mode, and its check against the sign-off run.

write: turns the constraints that scripts/handoff_sdc.tcl read back from the timer into a plain SDC file that
sources nothing: numbers written out, ports of one kind grouped, each exception under the reason that the
project's constraints give it, and a note on how the port delays were derived.

check: reads a hand-off SDC with the hand-off netlist, parasitics and Liberty views of one corner in a timing
session of its own (scripts/handoff_sdc_check.tcl, no helper), times every path that the sign-off run reported
from or to a port, and compares each slack with the sign-off's within a tolerance. Exit 0 on a pass, 1 on a
difference over the tolerance, 2 where the check cannot run or the file cannot stand alone.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
JOINED = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis")
SECTIONS = {"create_clock": "clocks", "set_clock_uncertainty": "clocks", "set_propagated_clock": "clocks",
            "set_input_delay": "port delays", "set_output_delay": "port delays",
            "set_load": "board-side load and drive", "set_driving_cell": "board-side load and drive",
            "set_timing_derate": "derates", "set_max_delay":
            "clock crossings and test modes", "set_false_path": "clock crossings and test modes",
            "set_case_analysis": "clock crossings and test modes"}
OBJECT = re.compile(r"\[get_(ports|pins|clocks|cells|nets|lib_cells)\s+(\{[^}]*\}|[^\]\s]+)[^\]]*\]")
NUMBER = re.compile(r"(?<![\w.$\[])(-?\d+\.\d+)(?![\w.])")


class CannotRun(Exception):
    pass


def names(text):
    return text.strip("{}").split()


def words(line):
    """The command, its flags and the names in each object list, in order."""
    objects = [(kind, names(pattern)) for kind, pattern in OBJECT.findall(line)]
    bare = OBJECT.sub(" ", line).split()
    flags = [word for word in bare[1:] if word.startswith("-")]
    if bare[0] == "set_case_analysis":   # the value held counts as a flag
        flags += [word for word in bare[1:] if not word.startswith("-")]
    return bare[0], flags, objects


def source_exceptions(path, seen=None):
    """Each exception command of a project SDC, with the comment above it or at its end, following 'source'."""
    seen = seen if seen is not None else set()
    path = os.path.abspath(path)
    if path in seen:
        return []
    seen.add(path)
    found = []
    comment = []
    block = ""   # the reason of the exceptions just above, for those that follow with no line between
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if line.startswith("#"):
            comment.append(line.lstrip("# ").strip())
            continue
        if not line:
            comment = []
            block = ""
            continue
        match = re.match(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", line)
        if match:
            found += source_exceptions(os.path.join(os.path.dirname(path), match.group(1)), seen)
        command = line.split()[0]
        if command in EXCEPTIONS:
            code, _, tail = line.partition(";#")
            reason = " ".join(comment) or tail.strip() or block
            if not reason:
                raise CannotRun(f"{path}:{number}: {command} has no reason above or beside it")
            found.append((words(code), reason, f"{os.path.basename(path)}:{number}"))
            block = reason
        else:
            block = ""
        comment = []
    return found


def matches(source, written):
    """Whether a written exception line comes from a source line: same command and flags, and each written
    object list matched by the source's list of the same kind and place (names or patterns)."""
    (command, flags, objects), (wcommand, wflags, wobjects) = source, written
    if command != wcommand or sorted(f for f in flags if f != "-add_delay") != sorted(
            f for f in wflags if f != "-add_delay") or len(objects) != len(wobjects):
        return False
    for (kind, patterns), (wkind, wnames) in zip(objects, wobjects):
        if kind != wkind or not all(any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                                    for name in wnames):
            return False
    return True


def tidy(number):
    value = round(float(number), 4)
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def read_notes(path):
    notes = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "reference" or len(fields) != 7:
            raise CannotRun(f"{path}: unparsed line {line.strip()!r}")
        _, clock, pin, corner, here, mean, count = fields
        notes.setdefault((clock, pin), []).append((corner, float(here), float(mean), int(count)))
    if not notes:
        raise CannotRun(f"{path}: no reference pin")
    return notes


def write(args):
    raw = []
    for line in open(args.raw):   # a command that the timer wrote over several lines is joined
        line = line.rstrip("\n")
        if raw and raw[-1].endswith("\\"):
            raw[-1] = raw[-1][:-1].rstrip() + " " + line.strip()
        else:
            raw.append(line)
    notes = read_notes(args.notes)
    sources = source_exceptions(args.sdc)
    body = []
    seen = set()
    for line in raw:
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        line = NUMBER.sub(lambda match: tidy(match.group(1)), line)
        # a derate with no kind is written for cells and nets alike, as the project's constraints give it
        match = re.match(r"set_timing_derate (-early|-late) (\S+)$", line)
        if match:
            for kind in ("-cell_delay", "-net_delay"):
                body.append(f"set_timing_derate {match.group(1)} {kind} {match.group(2)}")
            continue
        match = re.match(r"(set_clock_uncertainty .*) (\w+)$", line)
        if match:
            line = f"{match.group(1)} [get_clocks {{{match.group(2)}}}]"
        line = re.sub(r" -library \S+", "", line)
        if line in seen:   # a view read at each corner gives its derates once a corner
            continue
        seen.add(line)
        body.append(line)

    # Lines of delays, loads and drives that are equal but for their last port list are joined, at the place
    # of the first; the timer wrote every delay with -add_delay, so their order does not count.
    # Each exception takes the reason of the project's line that it comes from.
    unexplained = []
    reasons = {}
    for line in body:
        if line.split()[0] in EXCEPTIONS:
            written = words(line)
            found = [reason for source, reason, _ in sources if matches(source, written)]
            if found:
                reasons[line] = found[0]
            else:
                unexplained.append(line)
    if unexplained:
        raise CannotRun("no reason in the project's constraints for: " + "; ".join(unexplained[:5]))

    joined = []
    heads = {}
    for line in body:
        match = re.match(r"(.*) \[get_(ports|pins) \{([^}]*)\}\]$", line)
        if match and match.group(1).split()[0] in JOINED:
            key = (match.group(1), match.group(2), reasons.get(line))
            if key in heads:
                heads[key].extend(match.group(3).split())
                continue
            heads[key] = match.group(3).split()
            joined.append((match.group(1), (match.group(2), heads[key]), reasons.get(line)))
        else:
            joined.append((line, None, reasons.get(line)))
    # in the order of the sections, each section's lines in the timer's order
    order = list(dict.fromkeys(SECTIONS.values())) + ["other constraints"]
    joined.sort(key=lambda item: order.index(SECTIONS.get(item[0].split()[0], "other constraints")))

    out = []
    titled = set()
    reason = None
    for head, ports, because in joined:
        line = head
        if ports is not None:
            kind, objects = ports
            rows = [" ".join(objects[at:at + 8]) for at in range(0, len(objects), 8)]
            line = f"{head} [get_{kind} {{" + " \\\n    ".join(rows) + "}]"
        title = SECTIONS.get(head.split()[0], "other constraints")
        if title not in titled:
            titled.add(title)
            out.append(f"\n# {title}")
            reason = None
        if because and because != reason:
            out.append(f"# {because}")
        reason = because
        out.append(line)

    header = [
        f"# Hand-off constraints of {args.design}, mode {args.mode}, for the final layout",
        f"# Generated by scripts/handoff_sdc.py (make handoff-sdc) from the project's constraints for this mode;",
        "# do not edit. The file stands alone: plain SDC commands, no file sourced, no procedure or variable.",
        "# Units: time in ps and capacitance in fF, those of the cell library's Liberty views.",
        f"# Names: ports, and leaf pins of the hand-off netlist {args.design}.v.",
        "#",
        "# Port delays: each budget is the one the interface specification gives the port, and counts from the",
        "# mean arrival of the port's clock at its registers, as at sign-off. To write that mean out, the timer read",
        "# the final netlist with the sign-off's parasitics at SS, TT and FF, and chose for each clock the register",
        "# clock pin whose arrival is nearest that mean at all three corners; every delay names it by -reference_pin,",
        "# so that the budgets follow the block's clock tree at any corner. Arrival of the pin and mean, in ps:",
    ]
    for (clock, pin), rows in sorted(notes.items()):
        header.append(f"#   {clock}: {pin}")
        for corner, here, mean, count in rows:
            header.append(f"#     {corner}: {here:8.2f} against a mean of {mean:8.2f} over {count} registers "
                          f"({here - mean:+.2f})")
    header.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + out) + "\n")
    delays = sum(1 for line in out if line.startswith(("set_input_delay", "set_output_delay")))
    print(f"PASS  handoff-sdc {args.design} {args.mode}: {len(out)} commands, {delays} port delays, "
          f"{len(notes)} reference pins, {os.path.abspath(args.out)}")


# ---------------------------------------------------------------------------------------------------------------
STANDALONE = [
    (re.compile(r"^\s*(source|read_sdc|include|package|load)\b"), "reads another file"),
    (re.compile(r"(^|[\s{\"'])/(opt|work|var|tmp|home|usr|root|mnt)\b"), "names a path of this machine"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the constraint helper"),
    (re.compile(r"\{\*\}|\$[A-Za-z_(]|^\s*set\s|\bexpr\b|^\s*(proc|foreach|for|if)\b"), "is not plain SDC"),
]


def signoff_rows(run, mode, corner):
    """The sign-off's port set and its slack rows that start or end at a port."""
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: missing")
    ports = set()
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise CannotRun(f"{path}: unparsed slack line {line.strip()!r}")
            rows.append(fields[1:])
    if not ports:
        raise CannotRun(f"{path}: no ports")
    chosen = []
    for side, kind, _, slack, end, start in rows:
        if end in ports or start in ports:
            chosen.append((side, kind, float(slack) * 1000.0, end, start, end in ports, start in ports))
    if not chosen:
        raise CannotRun(f"{path}: no slack from or to a port")
    return chosen


def check(args):
    if not os.path.isfile(args.sdc):
        raise CannotRun(f"{args.sdc}: missing")
    faults = []
    for number, line in enumerate(open(args.sdc), 1):
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        unbraced = re.sub(r"\{[^{}]*\}", "{}", code)   # names in braces are taken as they stand
        for pattern, what in STANDALONE:
            if pattern.search(unbraced if what == "is not plain SDC" else code):
                faults.append(f"line {number} {what}: {line.strip()[:100]}")
    if faults:
        for fault in faults[:10]:
            print(f"      {fault}")
        raise CannotRun(f"{args.sdc} does not stand alone ({len(faults)} lines)")

    rows = signoff_rows(args.signoff_run, args.mode, args.corner)
    os.makedirs(args.work, exist_ok=True)
    queries = os.path.join(args.work, "queries.tsv")
    with open(queries, "w") as handle:
        for index, (side, kind, slack, end, start, end_port, start_port) in enumerate(rows):
            handle.write("\t".join([str(index), side, start, "port" if start_port else "pin", end,
                                    "port" if end_port else "pin"]) + "\n")
    answers = os.path.join(args.work, "answers.tsv")
    if os.path.exists(answers):
        os.remove(answers)
    log = os.path.join(args.work, "session.log")
    env = dict(os.environ, HANDOFF_DESIGN=args.design, HANDOFF_NETLIST=args.netlist, HANDOFF_SPEF=args.spef,
               HANDOFF_SDC=os.path.abspath(args.sdc), HANDOFF_LIBS=" ".join(args.libs), HANDOFF_QUERIES=queries,
               HANDOFF_ANSWERS=answers)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_check.tcl")
    try:
        with open(log, "w") as handle:
            done = subprocess.run([args.sta, "-no_splash", "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                  env=env, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"timing session: {error}")
    text = open(log).read()
    between = text.split("@@ sdc read begins", 1)[-1].split("@@ sdc read ends", 1)[0]
    warnings = [line for line in between.splitlines() if re.search(r"(Warning|Error|WARNING|ERROR)", line)]
    if "@@ sdc read begins" in text and warnings:
        raise CannotRun(f"reading {args.sdc}: " + "; ".join(warnings[:5]))
    if done.returncode or "@@ sdc read ends" not in text or "@@ done" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise CannotRun(f"timing session exit {done.returncode}, log {log}:\n{tail}")

    found = {}
    for line in open(answers):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise CannotRun(f"{answers}: unparsed line {line.strip()!r}")
        found[int(fields[0])] = None if fields[1] == "none" else float(fields[1])
    results = []
    worst = 0.0
    over = []
    for index, (side, kind, slack, end, start, _, _) in enumerate(rows):
        if index not in found:
            raise CannotRun(f"{answers}: no answer for row {index}")
        here = found[index]
        if here is None:
            over.append(f"{kind} {start} -> {end}: sign-off {slack:.2f} ps, no path with the hand-off SDC")
            continue
        difference = here - slack
        worst = max(worst, abs(difference))
        results.append((side, kind, start, end, slack, here, difference))
        if abs(difference) > args.tolerance_ps:
            over.append(f"{kind} {start} -> {end}: sign-off {slack:.2f} ps, hand-off {here:.2f} ps "
                        f"({difference:+.2f})")
    with open(os.path.join(args.work, "compare.tsv"), "w") as handle:
        handle.write("side\tkind\tstart\tend\tsignoff_ps\thandoff_ps\tdifference_ps\n")
        for side, kind, start, end, slack, here, difference in results:
            handle.write(f"{side}\t{kind}\t{start}\t{end}\t{slack:.3f}\t{here:.3f}\t{difference:+.3f}\n")
    summary = {}
    for side, _, _, _, slack, here, _ in results:
        low = summary.setdefault(side, [float("inf"), float("inf")])
        low[0], low[1] = min(low[0], slack), min(low[1], here)
    figures = ", ".join(f"worst {'setup' if side == 'max' else 'hold'} sign-off {low[0]:.2f} / hand-off "
                        f"{low[1]:.2f} ps" for side, low in sorted(summary.items()))
    label = f"{args.design} {args.mode} {args.corner}"
    if over:
        for line in over[:10]:
            print(f"      {line}")
        print(f"FAIL  handoff-sdc-check {label}: {len(over)} of {len(rows)} port paths differ by more than "
              f"{args.tolerance_ps} ps; {figures}")
        return 1
    print(f"PASS  handoff-sdc-check {label}: {len(rows)} port paths within {args.tolerance_ps} ps of sign-off "
          f"(largest difference {worst:.2f} ps); {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("write")
    make.add_argument("--raw", required=True, help="the constraints as scripts/handoff_sdc.tcl wrote them")
    make.add_argument("--notes", required=True, help="its reference pins and arrivals")
    make.add_argument("--sdc", required=True, help="the mode's project SDC, for the exceptions' reasons")
    make.add_argument("--design", required=True)
    make.add_argument("--mode", required=True)
    make.add_argument("--out", required=True)
    test = commands.add_parser("check")
    test.add_argument("--sdc", required=True, help="the hand-off SDC")
    test.add_argument("--design", required=True)
    test.add_argument("--mode", required=True)
    test.add_argument("--corner", required=True, help="the sign-off's corner name, such as SS")
    test.add_argument("--netlist", required=True)
    test.add_argument("--spef", required=True)
    test.add_argument("--libs", required=True, nargs="+")
    test.add_argument("--signoff-run", required=True)
    test.add_argument("--tolerance-ps", type=float, required=True)
    test.add_argument("--work", required=True)
    test.add_argument("--sta", default="sta")
    test.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
            return 0
        return check(args)
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL  handoff-sdc {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
