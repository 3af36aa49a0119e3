#!/usr/bin/env python3
"""SHA-256 of a flow output with its time stamps left out.

    scripts/layout_digest.py FILE...

Prints "digest  name" for each file, like sha256sum. A SPEF's *DATE line
and the modification and access times of a GDS library and of each of its
structures (BGNLIB and BGNSTR records) are written by the tools from the
clock, so they are left out of the digest: the SPEF without its *DATE line,
the GDS with those twelve numbers set to zero. Every other file is digested
as it is. A GDS whose records cannot be walked to ENDLIB stops the script.
"""
import hashlib
import os
import struct
import sys


def spef_digest(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE ") and dates == 0:
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        raise SystemExit(f"{path}: no *DATE line in the SPEF header")
    return digest.hexdigest()


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    stamped = 0
    while True:
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: the records end at byte {offset} before ENDLIB")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise SystemExit(f"{path}: record of length {length} at byte {offset}")
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: 12 two-byte date fields
            if length != 28:
                raise SystemExit(f"{path}: date record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            stamped += 1
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    if stamped == 0:
        raise SystemExit(f"{path}: no BGNLIB record")
    return hashlib.sha256(bytes(data)).hexdigest()


def file_digest(path):
    if path.endswith(".spef"):
        return spef_digest(path)
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: no such file")
        print(f"{file_digest(path)}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
