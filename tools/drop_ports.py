#!/usr/bin/env python3
import argparse
import re

# eqcheck compares outputs that both designs have; scan outputs exist only once the chains are stitched,
# so they leave the netlist copy and the reference alike.
parser = argparse.ArgumentParser(description="turn output ports of a flat netlist into wires")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

text = open(args.source).read()
head_end = text.index(");")
head = text[:head_end]
for port in args.ports:
    head, count = re.subn(r",\s*\b%s\b(?=\s*[,)]|\s*$)|\b%s\b\s*,\s*" % (port, port), "", head, count=1)
    if not count:
        raise SystemExit(f"{args.source}: no port {port} in the module header")
    text_body = text[head_end:]
    text_body, declared = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text_body, count=1)
    if not declared:
        raise SystemExit(f"{args.source}: no output declaration of {port}")
    text = head + text_body
    head_end = len(head)
open(args.target, "w").write(text)
