#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures zeroed."""
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access dates
DATED = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds [...]")
    failed = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL gds_digest: {error}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
