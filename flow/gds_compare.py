"""Compares two GDS files record by record, apart from the dates of writing."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME", 0x08: "BOUNDARY",
         0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x10: "XY",
         0x11: "ENDEL", 0x12: "SNAME", 0x19: "STRING", 0x04: "ENDLIB", 0x07: "ENDSTR"}


def records(path):
    data = Path(path).read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds compare: {path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds compare: {path}: record of {length} bytes at byte {position} runs past the end")
        yield position, kind, data[position:position + length]
        position += length
        if kind == 0x04:
            break
    else:
        sys.exit(f"gds compare: {path}: no ENDLIB record")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first")
parser.add_argument("second", nargs="?")
parser.add_argument("--digest", action="store_true", help="print a SHA-256 of the first file with its dates at zero")
args = parser.parse_args()

if args.digest:
    digest = hashlib.sha256()
    for _, kind, data in records(args.first):
        if kind in (BGNLIB, BGNSTR) and len(data) == 28:
            data = data[:4] + bytes(24)
        digest.update(data)
    print(f"{digest.hexdigest()}  {args.first}")
    sys.exit(0)
if args.second is None:
    parser.error("two files to compare, or --digest")

count = 0
dates = 0
first = records(args.first)
second = records(args.second)
while True:
    left = next(first, None)
    right = next(second, None)
    if left is None and right is None:
        break
    if left is None or right is None:
        shorter = args.first if left is None else args.second
        sys.exit(f"gds compare: DIFFER, {shorter} ends after {count} records")
    count += 1
    (left_at, kind, left_bytes), (right_at, right_kind, right_bytes) = left, right
    if left_bytes == right_bytes:
        continue
    # the twelve date words of a library or structure record
    if kind == right_kind and kind in (BGNLIB, BGNSTR) and len(left_bytes) == len(right_bytes) == 28:
        dates += 1
        continue
    name = NAMES.get(kind, f"0x{kind:02x}")
    sys.exit(f"gds compare: DIFFER at record {count} ({name}), byte {left_at} of {args.first}, "
             f"byte {right_at} of {args.second}")

if dates:
    print(f"gds compare: SAME, {count} records, {dates} of them differ in their dates of writing only")
else:
    print(f"gds compare: SAME, {count} records, byte for byte")
