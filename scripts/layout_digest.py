#!/usr/bin/env python3
"""Digests of a level's final layout, to show that a release kept another's layout unchanged.

The DEF's digest is the SHA-256 of the file. The GDS's is the SHA-256 of its records with the dates of the
library and of each structure (BGNLIB and BGNSTR) set to zero, since the stream writer stamps the time of
the run there and nothing else differs between two runs on one layout. With --expect FILE, each digest must
equal the one that FILE gives for it (lines of 'def DIGEST' and 'gds DIGEST'), and the script fails on any
other, on a missing or unreadable input and on a GDS that ends inside a record."""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


class Unreadable(Exception):
    pass


def def_digest(path):
    with open(path, "rb") as text:
        return hashlib.sha256(text.read()).hexdigest()


def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    at = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            raise Unreadable(f"{path}: a record header is cut off at byte {at}")
        size, kind = struct.unpack(">HH", data[at:at + 4])
        if size < 4 or at + size > len(data):
            raise Unreadable(f"{path}: a record of {size} bytes at byte {at} runs past the end")
        record = data[at:at + size]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(size - 4)
        digest.update(record)
        at += size
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="digest a level's final DEF and GDS, or compare them with expected ones")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect")
    args = parser.parse_args()
    try:
        found = {"def": def_digest(args.def_file), "gds": gds_digest(args.gds)}
        expected = {}
        if args.expect:
            with open(args.expect) as text:
                for line in text:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if len(words) != 2 or words[0] not in found:
                        raise Unreadable(f"{args.expect}: unread line: {line.strip()}")
                    expected[words[0]] = words[1]
            missing = sorted(set(found) - set(expected))
            if missing:
                raise Unreadable(f"{args.expect}: no digest for {', '.join(missing)}")
    except (OSError, Unreadable) as error:
        print(f"FAIL  layout digest could not run: {error}")
        return 1
    failed = False
    for kind, digest in found.items():
        if args.expect and digest != expected[kind]:
            print(f"FAIL  {kind} {digest}, expected {expected[kind]}")
            failed = True
        else:
            print(f"{'PASS  ' if args.expect else ''}{kind} {digest}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
