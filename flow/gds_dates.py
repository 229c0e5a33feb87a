#!/usr/bin/env python3
"""Set the date records of a GDS stream to one fixed date.

The stream writer stamps the library (BGNLIB) and every cell (BGNSTR) with
the time of writing, so a layout written again from the same database
differed from the last only in those dates, and a sign-off run of the bank
then no longer matched the top's copy of its GDS. Each such record gets
2000-01-01 00:00:00 as both its modification and its access date; nothing
else in the stream changes.

Usage: gds_dates.py FILE   (the file is rewritten in place)
"""
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def normalize(data):
    """Rewrite the dates in data (a bytearray) and return how many records
    were set. Raises ValueError on a stream that does not parse."""
    pos = 0
    size = len(data)
    count = 0
    while pos < size:
        if pos + 4 > size:
            raise ValueError(f"record header cut short at byte {pos}")
        length = (data[pos] << 8) | data[pos + 1]
        record = data[pos + 2]
        if length < 4 or length % 2:
            raise ValueError(f"record length {length} at byte {pos}")
        if pos + length > size:
            raise ValueError(f"record at byte {pos} runs past the end of the file")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {pos}")
            data[pos + 4:pos + 28] = FIXED_DATE
            count += 1
        elif record == ENDLIB:
            if count == 0 or data[2] != 0x00:
                raise ValueError("stream does not start with a HEADER record")
            return count
        pos += length
    raise ValueError("no ENDLIB record")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    try:
        count = normalize(data)
    except ValueError as error:
        print(f"gds_dates: {path}: {error}", file=sys.stderr)
        return 1
    with open(path, "wb") as stream:
        stream.write(data)
    print(f"gds_dates: {path}: {count} date records set to 2000-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main())
