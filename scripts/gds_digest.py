#!/usr/bin/env python3
"""MD5 digest of a GDS stream file with the dates of its BGNLIB and BGNSTR records set to zero.

Two GDS files written from the same layout at different times differ only in those dates, so equal digests show
equal layouts. Used for the run records (for example, a clean checkout's final GDS against a development build's).
Usage: gds_digest.py FILE...  -- prints the file, its digest and the number of records whose dates were cleared.
"""
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    pos = cleared = 0
    while pos < len(data):
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4 or pos + length > len(data):
            raise SystemExit(f"gds_digest: {path}: bad record length {length} at byte {pos}")
        record = data[pos:pos + length]
        if record[2:4] in DATED:
            record = record[:4] + bytes(length - 4)
            cleared += 1
        md5.update(record)
        pos += length
    return md5.hexdigest(), cleared


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for name in sys.argv[1:]:
        value, count = digest(name)
        print(name, value, count)
