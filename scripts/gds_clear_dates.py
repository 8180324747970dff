#!/usr/bin/env python3
"""Copy a GDS with the dates of its library and structure records cleared."""

import argparse
import struct
import sys

# BGNLIB and BGNSTR each hold two dates of six 16-bit fields
DATED_RECORDS = (0x01, 0x05)
DATE_BYTES = 24


def clear_dates(data):
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        # ENDLIB ends the stream; anything after it is padding
        if record == 0x04:
            return cleared
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as stream:
        data = bytearray(stream.read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"gds_clear_dates: {args.source}: {error}")
    if cleared < 2:
        sys.exit(f"gds_clear_dates: {args.source}: only {cleared} dated records")
    with open(args.target, "wb") as stream:
        stream.write(data)
    print(f"gds_clear_dates: {cleared} dated records cleared in {args.target}")


if __name__ == "__main__":
    main()
