#!/usr/bin/env python3
"""Content hashes of layouts, to tell whether a rebuild repeats a released layout.

A DEF is hashed as it is. A GDS stream carries the time at which it was written in its BGNLIB
record and in every BGNSTR record, so its content hash is the SHA-256 of its records with those
dates set to zero; every other byte counts. The whole-file hash is printed beside it.

    layout_hash.py FILE...          one line per file: content hash, file hash, name
    layout_hash.py --self-test      shows the hash ignoring dates and catching a changed byte
"""

import argparse
import hashlib
import struct
import sys
import tempfile
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
DATES = 24          # two dates of six 16-bit fields
ENDLIB = 0x0400


class LayoutError(Exception):
    pass


def gds_content_hash(data):
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            # the stream may be padded after ENDLIB, with zeros only
            if data[offset:].strip(b"\0"):
                raise LayoutError(f"bytes after ENDLIB at offset {offset}")
            break
        if offset + 4 > len(data):
            raise LayoutError(f"record header cut at offset {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise LayoutError(f"record of length {length} at offset {offset} does not fit")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise LayoutError(f"date record of length {length} at offset {offset}")
            record[4:] = bytes(DATES)
        digest.update(record)
        ended = kind == ENDLIB
        offset += length
    if not ended:
        raise LayoutError("no ENDLIB record")
    return digest.hexdigest()


def hashes(path):
    data = Path(path).read_bytes()
    whole = hashlib.sha256(data).hexdigest()
    if str(path).endswith(".gds"):
        return gds_content_hash(data), whole
    return whole, whole


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def small_gds(date, x):
    stamp = struct.pack(">12H", *date)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)), record(BGNLIB, stamp), record(0x0206, b"LIB\0"),
        record(BGNSTR, stamp), record(0x0606, b"TOP\0"),
        record(0x0800), record(0x0D02, struct.pack(">H", 1)), record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, struct.pack(">10i", 0, 0, x, 0, x, 10, 0, 10, 0, 0)), record(0x1100),
        record(0x0700), record(ENDLIB),
    ])


def self_test():
    first = small_gds((2026, 12, 24, 9, 11, 52) * 2, 10)
    later = small_gds((2026, 12, 25, 1, 2, 3) * 2, 10)
    moved = small_gds((2026, 12, 24, 9, 11, 52) * 2, 12)
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, data in (("first", first), ("later", later), ("moved", moved), ("cut", first[:-4])):
            path = Path(folder) / f"{name}.gds"
            path.write_bytes(data)
            paths.append(path)
        a, b, c = (hashes(path) for path in paths[:3])
        if a[0] != b[0] or a[1] == b[1]:
            raise LayoutError("self-test: a GDS written at another time must keep its content hash")
        if a[0] == c[0]:
            raise LayoutError("self-test: a GDS with a moved edge must change its content hash")
        try:
            hashes(paths[3])
        except LayoutError:
            pass
        else:
            raise LayoutError("self-test: a GDS cut before ENDLIB must fail")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    try:
        if args.self_test:
            self_test()
            print("PASS")
            return 0
        if not args.files:
            raise LayoutError("give layout files or --self-test")
        for path in args.files:
            content, whole = hashes(path)
            print(f"{content} {whole} {path}")
    except (LayoutError, OSError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
