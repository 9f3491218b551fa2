#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structures zeroed.

Usage: gds_digest.py FILE...

The GDS merge writes the time of the run into every BGNLIB and BGNSTR record,
so two builds of one layout differ there alone. Fails on a stream that does
not parse into whole records or does not end with ENDLIB.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    last = None
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"GDS DIGEST FAIL {path}: cut record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"GDS DIGEST FAIL {path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
            dated += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        sys.exit(f"GDS DIGEST FAIL {path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), dated


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE...")
    for path in sys.argv[1:]:
        value, dated = digest(path)
        print(f"{value}  {path}  ({dated} dated records zeroed)")


if __name__ == "__main__":
    main()
