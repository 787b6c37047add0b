#!/usr/bin/env python3
# ============================================================================
# layout_digest.py : digests of the final DEF and GDS files
# ============================================================================
"""Print the sha256 of each final DEF and GDS, and compare with a record.

A GDS stream carries the time of its writing in every BGNLIB and BGNSTR
record, so two streams of the same layout differ there. Each GDS therefore
gets a second digest with those dates set to zero, which is the one that a
comparison of layouts uses. A DEF is compared by its plain sha256.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def stream_without_dates(data):
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, record = struct.unpack(">HB", bytes(out[offset:offset + 3]))
        if length < 4 or offset + length > len(out):
            raise ValueError(f"broken record at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
        offset += length
        if record == 0x04:
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(out)


def digests(path):
    data = open(path, "rb").read()
    plain = hashlib.sha256(data).hexdigest()
    if path.endswith(".gds"):
        return plain, hashlib.sha256(stream_without_dates(data)).hexdigest()
    return plain, plain


def read_record(path):
    record = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"layout digest: {path}:{number} unparsed: {line}")
        record[fields[0]] = fields[1:]
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", action="append", required=True,
                        help="NAME=PATH of a DEF or GDS")
    parser.add_argument("--record", help="digests to compare with, NAME SHA256 CONTENT per line")
    parser.add_argument("--write", help="write the digests as a record to this file")
    parser.add_argument("--title", default="", help="first comment line of the written record")
    parser.add_argument("--skip", action="append", default=[],
                        help="NAME of a record entry that this comparison leaves out")
    arguments = parser.parse_args()

    record = read_record(arguments.record) if arguments.record else None
    failures = 0
    lines = []
    print(f"{'name':<14}  {'sha256':<64}  content sha256 (GDS dates cleared)")
    for item in arguments.file:
        name, _, path = item.partition("=")
        try:
            plain, content = digests(path)
        except (OSError, ValueError) as error:
            print(f"{name:<14}  FAIL: {error}")
            failures += 1
            continue
        print(f"{name:<14}  {plain}  {content}")
        lines.append(f"{name} {plain} {content}\n")
        if record is None:
            continue
        if name not in record:
            print(f"{name:<14}  FAIL: not in {arguments.record}")
            failures += 1
        elif record[name][1] != content:
            print(f"{name:<14}  FAIL: content differs from {record[name][1][:16]}... of the record")
            failures += 1
        else:
            same = "byte-identical" if record[name][0] == plain else "same content, other dates"
            print(f"{name:<14}  pass: {same}")
    if arguments.write and not failures:
        with open(arguments.write, "w") as out:
            out.write(f"# {arguments.title}\n" if arguments.title else "")
            out.write("# Written by scripts/layout_digest.py. Columns: name, sha256, sha256 with the GDS dates cleared.\n")
            out.writelines(lines)
    if record is not None:
        missing = sorted(set(record) - {item.partition("=")[0] for item in arguments.file})
        for name in missing:
            if name in arguments.skip:
                print(f"{name:<14}  not compared: left out by --skip")
                continue
            print(f"{name:<14}  FAIL: in the record but not given")
            failures += 1
        print("PASS: layout digests" if failures == 0 else f"FAIL: layout digests, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
