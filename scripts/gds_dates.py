#!/usr/bin/env python3
import argparse
import mmap
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# Modification and access time of the library and of every cell
FIXED_DATES = struct.pack(">12H", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description="Set the dates in a GDS file to a fixed value, in place.")
    parser.add_argument("gds")
    args = parser.parse_args()

    with open(args.gds, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        offset = 0
        dated = 0
        while True:
            if offset + 4 > len(data):
                sys.exit(f"{args.gds}: no ENDLIB record")
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > len(data):
                sys.exit(f"{args.gds}: bad record of {length} bytes at offset {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + len(FIXED_DATES):
                    sys.exit(f"{args.gds}: date record of {length} bytes at offset {offset}")
                data[offset + 4:offset + length] = FIXED_DATES
                dated += 1
            offset += length
            if kind == ENDLIB:
                break
        data.flush()
    print(f"{args.gds}: {dated} dates set")


if __name__ == "__main__":
    main()
