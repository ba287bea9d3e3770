#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates of the library and of each structure."""

import sys

DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4:
            raise ValueError(f"{path}: a record of {length} bytes at {position}")
        yield kind, b"" if kind in DATED else data[position + 4:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} REFERENCE_GDS LAYOUT_GDS", file=sys.stderr)
        sys.exit(2)
    count = 0
    try:
        for count, (first, second) in enumerate(zip(records(sys.argv[1]), records(sys.argv[2]), strict=True), 1):
            if first != second:
                print(f"compare_gds: DIFFERENT at record {count}: {sys.argv[2]} against {sys.argv[1]}")
                sys.exit(1)
    except ValueError as error:
        print(f"compare_gds: DIFFERENT, {error}")
        sys.exit(1)
    print(f"compare_gds: EQUAL but for dates, {count} records: {sys.argv[2]} against {sys.argv[1]}")


if __name__ == "__main__":
    main()
