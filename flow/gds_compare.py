#!/usr/bin/env python3
"""Two GDS files record by record, with the dates of the library and cell records left out."""

import argparse
import struct
import sys

# Record types whose twelve 16-bit words are the modification and access dates
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"FAIL gds_compare: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL gds_compare: {path} has a record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind in DATED:
            if len(body) != 24:
                sys.exit(f"FAIL gds_compare: {path} has a {DATED[kind]} record of {len(body)} bytes")
            body = b""
        yield position, kind, body
        position += length
        if kind == 0x0400:
            return
    sys.exit(f"FAIL gds_compare: {path} has no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    for (position, kind, body), (_, other_kind, other_body) in zip(records(args.first), records(args.second),
                                                                    strict=False):
        if kind != other_kind or body != other_body:
            print(f"FAIL gds_compare: record {count} (byte {position} of {args.first}) differs")
            sys.exit(1)
        count += 1
        dated += kind in DATED
    first_count = sum(1 for _ in records(args.first))
    second_count = sum(1 for _ in records(args.second))
    if first_count != second_count:
        print(f"FAIL gds_compare: {first_count} records against {second_count}")
        sys.exit(1)
    print(f"PASS gds_compare: {count} records equal, {dated} of them compared without their dates")


if __name__ == "__main__":
    main()
