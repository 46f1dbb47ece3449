#!/usr/bin/env python3
"""Compare the databases of two flow build folders, to show that a rebuild
gives the same result.

Usage: rebuild_compare.py FOLDER_A FOLDER_B [FILE ...]

Each FILE (default: the final stage's files and the databases before them)
is looked up in both folders. Databases, DEF and netlists must be equal byte
for byte. A SPEF file may differ only in its *DATE line. A GDS file is read
record by record and may differ only in the dates of its BGNLIB and BGNSTR
records, which the stream writer sets to the time of writing. Prints one
line per file and a last line 'rebuild_compare: same' or
'rebuild_compare: DIFFERENT'; exits 1 on any difference, a missing file or a
GDS that can't be read.
"""

import struct
import sys

DEFAULT_FILES = [
    "1_synth.v", "2_floorplan.odb", "3_global_place.odb", "3_place.odb",
    "4_cts.odb", "5_global_route.odb", "5_route.odb", "5_eco_placed.odb",
    "5_eco.odb", "5_eco_vt.odb", "6_final.odb", "6_final.def", "6_final.v",
    "6_final.spef", "6_final.gds",
]

# GDSII record types whose body is dates only
DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_records(path):
    """The file's records as (type, body), with date bodies blanked."""
    with open(path, "rb") as stream:
        data = stream.read()
    records = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            # Padding after ENDLIB is zeros; anything else is damage
            if length == 0 and records and records[-1][0] == 0x04 \
                    and not data[position:].strip(b"\0"):
                break
            raise ValueError(f"bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind in DATE_RECORDS:
            body = bytes(len(body))
        records.append((kind, body))
        position += length
    if not records or records[-1][0] != 0x04:
        raise ValueError("no ENDLIB record at the end")
    return records


def compare_gds(first, second):
    a, b = gds_records(first), gds_records(second)
    if len(a) != len(b):
        return f"{len(a)} against {len(b)} records"
    for index, (x, y) in enumerate(zip(a, b)):
        if x != y:
            return f"record {index} differs (type 0x{x[0]:02x})"
    return None, len(a)


def spef_lines(path):
    with open(path, "rb") as stream:
        return [line for line in stream if not line.startswith(b"*DATE")]


def compare(name, first, second):
    if name.endswith(".gds"):
        result = compare_gds(first, second)
        if isinstance(result, str):
            return result
        return f"same apart from dates ({result[1]} records)"
    if name.endswith(".spef"):
        a, b = spef_lines(first), spef_lines(second)
        if a != b:
            line = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
            return f"differs at line {line + 1} of the lines without *DATE"
        return "same apart from the *DATE line"
    with open(first, "rb") as x, open(second, "rb") as y:
        while True:
            p, q = x.read(1 << 20), y.read(1 << 20)
            if p != q:
                return "differs"
            if not p:
                return "identical"


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    first_folder, second_folder = argv[1], argv[2]
    names = argv[3:] or DEFAULT_FILES
    different = False
    for name in names:
        first, second = f"{first_folder}/{name}", f"{second_folder}/{name}"
        try:
            verdict = compare(name, first, second)
        except (OSError, ValueError) as error:
            verdict = f"can't compare: {error}"
        same = verdict == "identical" or verdict.startswith("same apart")
        different |= not same
        print(f"{'same' if same else 'DIFF'} {name}: {verdict}")
    print(f"rebuild_compare: {'DIFFERENT' if different else 'same'}")
    return 1 if different else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
