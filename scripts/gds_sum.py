#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and cells set to zero.

The GDS merge writes the time of writing into the BGNLIB record and into every
BGNSTR record, so two merges of one layout differ in those bytes alone. This sum
covers every other byte, so a rebuilt GDS can be held to a released one.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24


class GdsError(Exception):
    pass


def records(data):
    """(offset, length, record type) of every record up to ENDLIB."""
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise GdsError(f"record of {length} bytes at byte {offset} runs past the file")
        yield offset, length, kind
        offset += length
        if kind == 0x04:
            return
    raise GdsError("no ENDLIB record")


def date_free_sum(data):
    copy = bytearray(data)
    dated = 0
    for offset, length, kind in records(data):
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise GdsError(f"date record of {length} bytes at byte {offset}")
            copy[offset + 4:offset + length] = bytes(DATE_BYTES)
            dated += 1
    if not dated:
        raise GdsError("no BGNLIB or BGNSTR record")
    return hashlib.sha256(copy).hexdigest()


def record(kind, data_type, payload):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def sample(date, x):
    """A one-cell library with one boundary, written at a given date."""
    stamp = struct.pack(">12H", *(date * 2))
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),
        record(BGNLIB, 0x02, stamp),
        record(0x02, 0x06, b"LIB\x00"),
        record(0x03, 0x05, bytes(16)),
        record(BGNSTR, 0x02, stamp),
        record(0x06, 0x06, b"TOP\x00"),
        record(0x08, 0x00, b""),
        record(0x0D, 0x02, struct.pack(">H", 1)),
        record(0x0E, 0x02, struct.pack(">H", 0)),
        record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 100, 0, 100, 0, 0)),
        record(0x11, 0x00, b""),
        record(0x07, 0x00, b""),
        record(0x04, 0x00, b""),
    ])


SAMPLES = {
    "first": ((2026, 12, 24, 1, 32, 21), 100),
    "later": ((2026, 12, 25, 7, 40, 2), 100),
    "moved": ((2026, 12, 24, 1, 32, 21), 101),
}


def self_test():
    first, later, moved = (sample(*SAMPLES[name]) for name in ("first", "later", "moved"))
    faults = []
    if first == later or date_free_sum(first) != date_free_sum(later):
        faults.append("two writes of one layout at other dates gave different sums")
    if date_free_sum(first) == date_free_sum(moved):
        faults.append("a moved edge gave the same sum")
    try:
        date_free_sum(first[:-4])
        faults.append("a stream without ENDLIB was summed")
    except GdsError:
        pass
    for fault in faults:
        print(f"gds_sum self-test: {fault}")
    print("gds_sum self-test:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="*", type=Path)
    parser.add_argument("--self-test", action="store_true", help="sums of written samples that must agree or differ")
    parser.add_argument("--sample", choices=sorted(SAMPLES), help="write a sample stream: first, the same at a later date, or moved")
    parser.add_argument("--out", type=Path, help="file for --sample")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.sample:
        if not args.out:
            parser.error("--sample needs --out")
        args.out.write_bytes(sample(*SAMPLES[args.sample]))
        return 0
    if not args.gds:
        parser.error("give a GDS file or --self-test")
    status = 0
    for path in args.gds:
        try:
            print(f"{date_free_sum(path.read_bytes())}  {path}")
        except (OSError, GdsError) as error:
            print(f"gds_sum: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
