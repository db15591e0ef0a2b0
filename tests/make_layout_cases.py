#!/usr/bin/env python3
"""Writes the cases of scripts/layout_digest.py into tests/cases (generated files; rerun to renew them).

layout_a.gds and layout_a_later.gds hold the same shapes with different dates in BGNLIB and BGNSTR; layout_b.gds has
one vertex moved by 5 database units. layout_a.def and layout_b.def differ in one component's place. layouts_a.txt
records layout_a's digests, as make record does for a revision.
"""
import os
import struct
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")


def record(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload


def gds(date, shift):
    stamp = struct.pack(">12h", *(date + date))
    real8_user = bytes.fromhex("3e4189374bc6a7ef")   # 0.001
    real8_meter = bytes.fromhex("3944b82fa09b5a54")  # 1e-9
    points = [(0, 0), (1000, 0), (1000, 500 + shift), (0, 500), (0, 0)]
    xy = b"".join(struct.pack(">ii", x, y) for x, y in points)
    stream = b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, b"CASE"),
        record(0x03, 0x05, real8_user + real8_meter),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 8)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, xy),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])
    return stream + bytes((-len(stream)) % 2048)


def def_text(x):
    return (f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
            f"COMPONENTS 1 ;\n    - u1 sg13g2_inv_1 + PLACED ( {x} 3780 ) N ;\nEND COMPONENTS\nEND DESIGN\n")


def main():
    os.makedirs(CASES, exist_ok=True)
    files = {
        "layout_a.gds": gds((2026, 1, 1, 0, 0, 0), 0),
        "layout_a_later.gds": gds((2026, 6, 1, 12, 30, 0), 0),
        "layout_b.gds": gds((2026, 1, 1, 0, 0, 0), 5),
        "layout_a.def": def_text(4800).encode(),
        "layout_b.def": def_text(5280).encode(),
    }
    for name, data in files.items():
        with open(os.path.join(CASES, name), "wb") as stream:
            stream.write(data)
    target = os.path.join(CASES, "layouts_a.txt")
    if os.path.exists(target):
        os.remove(target)
    subprocess.run([sys.executable, os.path.join(HERE, "..", "scripts", "layout_digest.py"), "record",
                    "--revision", "case", "--gds", os.path.join(CASES, "layout_a.gds"),
                    "--def", os.path.join(CASES, "layout_a.def"), "--record", target, "--run", "tests/make_layout_cases.py"],
                   check=True)


if __name__ == "__main__":
    main()
