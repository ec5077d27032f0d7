#!/usr/bin/env python3
import argparse
import re
import sys

# The SRAM's power is given to sign-off as a fixed figure for each instance, so the run-time view must
# carry none of its own or every SRAM would be counted twice.
GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
ATTRIBUTE = re.compile(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", re.M)


def strip(text):
    kept = []
    groups = 0
    pos = 0
    while True:
        match = GROUP.search(text, pos)
        if not match:
            kept.append(text[pos:])
            break
        kept.append(text[pos:text.rfind("\n", 0, match.start()) + 1])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"group {match.group(1)} at offset {match.start()} is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        end = text.find("\n", index)
        pos = len(text) if end < 0 else end + 1
        groups += 1
    result, attributes = ATTRIBUTE.subn("", "".join(kept))
    return result, groups, attributes


def main():
    parser = argparse.ArgumentParser(description="copy a Liberty file without power groups and leakage")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        result, groups, attributes = strip(handle.read())
    if groups + attributes == 0:
        sys.exit(f"{args.source}: no power group or leakage figure found")
    if GROUP.search(result) or ATTRIBUTE.search(result) or result.count("{") != result.count("}"):
        sys.exit(f"{args.source}: stripping left power figures or unbalanced groups")
    with open(args.target, "w") as handle:
        handle.write(result)
    print(f"{args.target}: {groups} power groups and {attributes} leakage figures removed")


if __name__ == "__main__":
    main()
