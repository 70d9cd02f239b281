"""Holds the GDS view with cleared dates to the flow's GDS.

Usage: $PYTHON_EXE check_gds.py FLOW_GDS VIEW_GDS

The view must differ from the flow's stream only in the dates of its BGNLIB
and BGNSTR records, which must be zero, KLayout must read both as the same
layout, and a second copy must have the same SHA-256.
"""

import hashlib
import os
import struct
import subprocess
import sys
import tempfile

import klayout.db

DATED_RECORDS = (0x01, 0x05)


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def records(stream):
    offset = 0
    while offset < len(stream):
        length, record = struct.unpack_from(">HB", stream, offset)
        if length < 4:
            fail(f"record of {length} bytes at offset {offset}")
        yield offset, length, record
        offset += length
        if record == 0x04:
            yield offset, len(stream) - offset, None
            return


def compare_streams(flow, view):
    if len(flow) != len(view):
        fail(f"{len(view)} bytes against the flow's {len(flow)}")
    dated = 0
    changed = 0
    for offset, length, record in records(flow):
        ours = view[offset:offset + length]
        theirs = flow[offset:offset + length]
        if record in DATED_RECORDS:
            if ours[:4] != theirs[:4] or any(ours[4:]):
                fail(f"dated record at offset {offset} is not the flow's with zero dates")
            dated += 1
            changed += ours != theirs
        elif ours != theirs:
            fail(f"record {record} at offset {offset} differs from the flow's")
    return dated, changed


def same_layout(flow_path, view_path):
    flow = klayout.db.Layout()
    flow.read(flow_path)
    view = klayout.db.Layout()
    view.read(view_path)
    equal = klayout.db.LayoutDiff().compare(flow, view, klayout.db.LayoutDiff.Silent)
    return equal, flow.cells()


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def main():
    flow_path, view_path = sys.argv[1:3]
    with open(flow_path, "rb") as file:
        flow = file.read()
    with open(view_path, "rb") as file:
        view = file.read()

    # Streams
    dated, changed = compare_streams(flow, view)
    print(f"{view_path}: {dated} dated records zeroed ({changed} had dates), every other byte as in {flow_path}")

    # Layouts
    equal, cells = same_layout(flow_path, view_path)
    if not equal:
        fail("KLayout reads the two streams as different layouts")
    print(f"{view_path}: KLayout reads the same layout as from {flow_path}, {cells} cells")

    # Repeat
    writer = os.path.join(os.path.dirname(__file__), "../../flow/scripts/views_gds.py")
    with tempfile.TemporaryDirectory() as folder:
        again = os.path.join(folder, "pdma.gds")
        subprocess.run([sys.executable, writer, flow_path, again], check=True, stdout=subprocess.DEVNULL)
        first, second = digest(view_path), digest(again)
    if first != second:
        fail(f"a second copy has SHA-256 {second}, the view {first}")
    print(f"{view_path}: a second copy has the same SHA-256 {first}")
    print(f"GDS PASS: {os.path.basename(view_path)}")


if __name__ == "__main__":
    main()
