#!/usr/bin/env python3
"""Base identity check of a metal-only revision"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


# Hash a GDS with its creation and modification dates zeroed
# The merge writes the time of the run into every library and structure
# header, so two builds of one layout differ there and nowhere else.
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        records += 1
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the committed digests, one 'KIND DIGEST' line a file
def read_digests(path):
    digests = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("def", "gds") or len(words[1]) != 64:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            digests[words[0]] = words[1]
    for kind in ("def", "gds"):
        if kind not in digests:
            raise ValueError(f"{path}: no {kind} digest")
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--digests", required=True, help="committed digests of the released base")
    parser.add_argument("--write", action="store_true", help="print the digests of the given files and stop")
    args = parser.parse_args()

    try:
        found = {"def": file_digest(args.def_file), "gds": gds_digest(args.gds)}
        if args.write:
            print(f"def {found['def']}")
            print(f"gds {found['gds']}")
            return 0
        wanted = read_digests(args.digests)
    except (OSError, ValueError) as error:
        print(f"base_identity: {error}")
        print("base_identity: FAIL")
        return 1

    # Compare each digest with the released one
    failures = 0
    for kind, path in (("def", args.def_file), ("gds", args.gds)):
        if found[kind] == wanted[kind]:
            print(f"base_identity: {kind} {path} equals the released base ({found[kind][:16]})")
        else:
            print(f"base_identity: {kind} {path} differs from the released base:"
                  f" {found[kind][:16]}, released {wanted[kind][:16]}")
            failures += 1
    print("base_identity: " + ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
