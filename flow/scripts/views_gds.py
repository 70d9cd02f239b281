"""Copy a GDS stream with the dates of its BGNLIB and BGNSTR records cleared.

Usage: views_gds.py FLOW_GDS VIEW_GDS

Every other byte is copied unchanged, so the sum of the copy repeats for as
long as the layout does. The cleared dates are all zero, as KLayout writes
them when told to leave out timestamps.
"""

import struct
import sys

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04
DATE_BYTES = 24


def clear_dates(stream):
    """Clear the dates in place and return the number of dated records."""
    offset = 0
    dated = 0
    while offset < len(stream):
        length, record = struct.unpack_from(">HB", stream, offset)
        if length < 4 or offset + length > len(stream):
            raise ValueError(f"record of {length} bytes at offset {offset}")
        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{DATED_RECORDS[record]} of {length} bytes at offset {offset}")
            stream[offset + 4:offset + length] = bytes(DATE_BYTES)
            dated += 1
        offset += length
        if record == ENDLIB:
            # Whatever follows ENDLIB is padding to a block boundary.
            break
    return dated


def main():
    source, target = sys.argv[1:3]
    with open(source, "rb") as file:
        stream = bytearray(file.read())
    dated = clear_dates(stream)
    if dated < 2:
        raise SystemExit(f"{source}: only {dated} dated records")
    with open(target, "wb") as file:
        file.write(stream)
    print(f"{target}: dates cleared in {dated} records")


if __name__ == "__main__":
    main()
