#!/usr/bin/env python3
"""Content key of a GDSII file without its dates.

Prints the first 12 hex digits of the SHA-1 of the file's records with the
modification and access dates of BGNLIB and BGNSTR set to zero, so that a
layout written again from the same database gets the same key. Prints
'none' for no file. Exits 1 on a file that is not GDSII.
"""
import hashlib
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def key(path):
    data = bytearray(open(path, "rb").read())
    pos = 0
    while pos + 4 <= len(data):
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        if data[pos + 2] in (BGNLIB, BGNSTR):
            data[pos + 4:pos + length] = bytes(length - 4)
        if data[pos + 2] == 0x04:  # ENDLIB
            break
        pos += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha1(bytes(data[:pos + 4])).hexdigest()[:12]


if __name__ == "__main__":
    paths = [p for p in sys.argv[1:] if p]
    if not paths:
        print("none")
        sys.exit(0)
    try:
        print(" ".join(key(p) for p in paths))
    except (OSError, ValueError) as err:
        print(f"gds_key: {err}", file=sys.stderr)
        sys.exit(1)
