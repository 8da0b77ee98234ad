"""Compare two GDS files record by record, leaving out the dates.

A rebuilt GDS differs from the earlier one in the modification and access dates that the library
header (BGNLIB) and each structure header (BGNSTR) carry. Every other record, its type and its
bytes, must be the same. Exit 0 when they are, 1 when they differ, 2 when a file can't be read.
"""

import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def records(path):
    """The file's records as (type, body), with the dated bodies blanked."""
    with open(path, "rb") as stream:
        data = stream.read()
    found = []
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {at} does not fit")
        body = data[at + 4:at + length]
        found.append((kind, b"" if kind in DATED else body))
        at += length
        if kind == ENDLIB:
            break
    if not found or found[-1][0] != ENDLIB:
        raise ValueError(f"{path}: no ENDLIB record")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds", file=sys.stderr)
        return 2
    try:
        first, second = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"gds compare: FAIL, {error}")
        return 2
    dated = sum(1 for kind, _ in first if kind in DATED)
    if first == second:
        print(f"gds compare: SAME, {len(first)} records equal, {dated} dated headers left out")
        return 0
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            print(f"gds compare: DIFFER, first at record {index} (types {a[0]:04x} and {b[0]:04x})")
            break
    else:
        print(f"gds compare: DIFFER, {len(first)} against {len(second)} records")
    return 1


if __name__ == "__main__":
    sys.exit(main())
