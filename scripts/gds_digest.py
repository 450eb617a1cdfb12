#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_digest.py  SHA-256 of a GDS stream without its dates
# ----------------------------------------------------------------------------

# The GDS merge writes the time of the run into the library header (BGNLIB)
# and into every structure header (BGNSTR), so two builds of one layout
# differ in those bytes only. This digest reads the stream record by record
# and hashes it with the twelve date words of each such header set to 0.
# Anything that is not a well-formed stream fails.
#
#   python3 scripts/gds_digest.py FILE.gds [FILE.gds ...]
#   python3 scripts/gds_digest.py --selftest

import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


class Failure(Exception):
    pass


def digest(data):
    hasher = hashlib.sha256()
    position, records, dated = 0, 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise Failure(f"record header cut short at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise Failure(f"record of length {length} at byte {position} runs past the end")
        record = bytearray(data[position:position + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise Failure(f"header record of length {length} at byte {position}, not 28")
            record[4:28] = bytes(24)
            dated += 1
        hasher.update(record)
        position += length
        records += 1
        if kind == ENDLIB:
            # Padding after the library's end is zeros
            if any(data[position:]):
                raise Failure(f"bytes after ENDLIB at byte {position}")
            return hasher.hexdigest(), records, dated
    raise Failure("no ENDLIB record")


def record(kind, payload, datatype=0):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def selftest():
    date_a = struct.pack(">12h", 2026, 12, 22, 10, 0, 0, 2026, 12, 22, 10, 0, 0)
    date_b = struct.pack(">12h", 2025, 1, 2, 3, 4, 5, 2025, 1, 2, 3, 4, 5)
    body = record(0x06, b"TOP\x00", 6) + record(0x07, b"")
    stream_a = record(0x00, struct.pack(">h", 600), 2) + record(BGNLIB, date_a, 2) + \
        record(BGNSTR, date_a, 2) + body + record(ENDLIB, b"")
    stream_b = record(0x00, struct.pack(">h", 600), 2) + record(BGNLIB, date_b, 2) + \
        record(BGNSTR, date_b, 2) + body + record(ENDLIB, b"")
    changed = stream_a.replace(b"TOP\x00", b"TIP\x00")
    results = []
    results.append(("dates alone differ", digest(stream_a)[0] == digest(stream_b)[0]))
    results.append(("a name differs", digest(stream_a)[0] != digest(changed)[0]))
    for label, broken in (("cut short", stream_a[:-3]), ("no ENDLIB", stream_a[:-4])):
        try:
            digest(broken)
            results.append((label, False))
        except Failure:
            results.append((label, True))
    for label, passed in results:
        print(f"gds_digest: self-test {label}: {'as expected' if passed else 'NOT AS EXPECTED'}")
    return all(passed for _, passed in results)


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of a GDS stream without its dates")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        if not selftest():
            print("GDS DIGEST SELF-TEST FAIL")
            return 1
        print("GDS DIGEST SELF-TEST PASS")
        return 0
    if not args.files:
        parser.error("no file given")
    status = 0
    for path in args.files:
        try:
            with open(path, "rb") as stream:
                value, records, dated = digest(stream.read())
            print(f"{value}  {path}  ({records} records, {dated} dates set to 0)")
        except (OSError, Failure) as error:
            print(f"gds_digest: {path}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
