#!/usr/bin/env python3
"""Digests of a layout's GDS and DEF, recorded by make record and compared by make signoff.

The release run must build the layouts that the recording runs judged. Each revision's GDS is hashed (SHA-256) with
the dates of its BGNLIB and BGNSTR records set to zero, since the GDS writer stamps the time of writing there; every
other byte counts. The DEF, which carries no date, is hashed as written.

    layout_digest.py record --revision NAME --gds FILE --def FILE --record runs/layouts_1.1.txt --run RUN
    layout_digest.py check  --revision NAME --gds FILE --def FILE --record runs/layouts_1.1.txt

'record' writes or replaces the revision's line in the record file. 'check' exits 0 only when both digests equal the
recorded ones, and 1 when either differs, the revision has no line, or a file cannot be read or parsed.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
HEADER = "# Layout digests (scripts/layout_digest.py): GDS with its BGNLIB and BGNSTR dates set to zero, DEF as written."


def gds_digest(path):
    """SHA-256 of a GDS stream with its record dates zeroed; raises ValueError on a stream it cannot parse."""
    digest = hashlib.sha256()
    records = 0
    ended = False
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if len(data) - position < 4:
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    # The writer may pad the stream after ENDLIB with zeros.
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[position:]):
        raise ValueError(f"{path}: data after ENDLIB")
    if records < 3:
        raise ValueError(f"{path}: only {records} records")
    return digest.hexdigest()


def def_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if not data.startswith(b"VERSION") or b"END DESIGN" not in data:
        raise ValueError(f"{path}: not a whole DEF (no VERSION at its start or no END DESIGN)")
    return hashlib.sha256(data).hexdigest()


def read_record(path):
    lines = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 5 or fields[1] != "gds" or fields[3] != "def":
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            lines[fields[0]] = line.rstrip("\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["record", "check"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    try:
        gds = gds_digest(args.gds)
        deff = def_digest(args.def_file)
    except (OSError, ValueError) as error:
        print(f"layout: FAIL {args.revision}: {error}")
        return 1
    if args.action == "record":
        try:
            lines = read_record(args.record)
        except FileNotFoundError:
            lines = {}
        except ValueError as error:
            print(f"layout: FAIL {error}")
            return 1
        line = f"{args.revision} gds {gds} def {deff}"
        if args.run:
            line += f" run {args.run}"
        lines[args.revision] = line
        with open(args.record, "w") as stream:
            stream.write(HEADER + "\n")
            for revision in sorted(lines):
                stream.write(lines[revision] + "\n")
        print(f"layout: {args.revision} recorded in {args.record} (gds {gds[:16]}, def {deff[:16]})")
        return 0
    try:
        lines = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"layout: FAIL {args.revision}: {error}")
        return 1
    if args.revision not in lines:
        print(f"layout: FAIL {args.revision}: no line in {args.record}")
        return 1
    fields = lines[args.revision].split()
    status = 0
    for name, recorded, built in (("gds", fields[2], gds), ("def", fields[4], deff)):
        if recorded != built:
            print(f"layout: FAIL {args.revision} {name} differs from the recorded layout: {built[:16]} against {recorded[:16]}")
            status = 1
    if not status:
        print(f"layout: {args.revision} equal to the recorded layout (gds {gds[:16]}, def {deff[:16]}; {' '.join(fields[5:])})")
    return status


if __name__ == "__main__":
    sys.exit(main())
