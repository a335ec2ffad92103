#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import os
import re
import struct
import sys

RECORD_NAMES = [
    "HEADER", "BGNLIB", "LIBNAME", "UNITS", "ENDLIB", "BGNSTR", "STRNAME", "ENDSTR", "BOUNDARY", "PATH",
    "SREF", "AREF", "TEXT", "LAYER", "DATATYPE", "WIDTH", "XY", "ENDEL", "SNAME", "COLROW", "TEXTNODE",
    "NODE", "TEXTTYPE", "PRESENTATION", "SPACING", "STRING", "STRANS", "MAG", "ANGLE", "UINTEGER",
    "USTRING", "REFLIBS", "FONTS", "PATHTYPE", "GENERATIONS", "ATTRTABLE", "STYPTABLE", "STRTYPE",
    "ELFLAGS", "ELKEY", "LINKTYPE", "LINKKEYS", "NODETYPE", "PROPATTR", "PROPVALUE", "BOX", "BOXTYPE",
    "PLEX", "BGNEXTN", "ENDEXTN", "TAPENUM", "TAPECODE", "STRCLASS", "RESERVED", "FORMAT", "MASK",
    "ENDMASKS", "LIBDIRSIZE", "SRFNAME", "LIBSECUR",
]
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME, ENDSTR, ENDEL = 0x00, 0x01, 0x04, 0x05, 0x06, 0x07, 0x11
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
STAMPED = (BGNLIB, BGNSTR)
ASCII = 6
TIME_LENGTH = 28
EXAMPLES = 3

# warnings that every good merge of this kit prints: the DEF's units against the reader's database
# unit, and the macro abstracts that GDS_ALLOW_EMPTY leaves empty
EXPECTED_WARNINGS = (
    re.compile(r"^Warning: DEF UNITS does not match reader DBU "),
    re.compile(r"^\[WARNING\] LEF Cell '[^']+' ignored\. Matches GDS_ALLOW_EMPTY\.$"),
)
WARNING = re.compile(r"^(Warning:|\[WARNING\]|\[ERROR\]|ERROR)")
MERGE_START = "[INFO] Reporting cells prior to loading DEF"


class Unreadable(Exception):
    pass


def record_name(kind):
    return RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else f"0x{kind:02x}"


def read_gds(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def records(data, path, start=0, end=None):
    """(offset, kind, length) of each record from start to end, or to ENDLIB."""
    end = len(data) if end is None else end
    offset = start
    while offset < end:
        if offset + 4 > end:
            raise Unreadable(f"{path}: truncated record at offset {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > end:
            raise Unreadable(f"{path}: bad record length {length} at offset {offset}")
        if kind in STAMPED and length != TIME_LENGTH:
            raise Unreadable(f"{path}: {record_name(kind)} of {length} bytes at offset {offset}")
        yield offset, kind, length
        if kind == ENDLIB:
            return
        offset += length


def text(body):
    return body.rstrip(b"\0").decode("ascii", "replace")


def time_text(data, offset):
    fields = struct.unpack_from(">6h", data, offset + 4)
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*fields)


class Library:
    """Byte ranges of the header records and of each structure of a GDSII stream."""

    def __init__(self, path):
        self.path = path
        self.name = path
        self.data = read_gds(path)
        self.header = []
        self.structures = {}
        self.order = []
        start = name = None
        ended = False
        for offset, kind, length in records(self.data, path):
            if offset == 0 and kind != HEADER:
                raise Unreadable(f"{path}: no GDSII HEADER record")
            if kind == BGNSTR:
                if start is not None:
                    raise Unreadable(f"{path}: BGNSTR inside structure {name} at offset {offset}")
                start, name = offset, None
            elif start is None:
                self.header.append((offset, kind, length))
                ended = kind == ENDLIB
            elif kind == STRNAME:
                name = text(self.data[offset + 4:offset + length])
            elif kind == ENDSTR:
                if name is None or name in self.structures:
                    raise Unreadable(f"{path}: structure {name} at offset {start} is unnamed or named twice")
                self.structures[name] = (start, offset + length)
                self.order.append(name)
                start = None
        if start is not None or not ended:
            raise Unreadable(f"{path}: no ENDLIB record")
        self.tail = self.data[self.header[-1][0] + 4:]
        if self.tail.strip(b"\0"):
            raise Unreadable(f"{path}: data after ENDLIB")


class Differences:
    """Differing records, counted by kind, with the first few of each."""

    def __init__(self):
        self.kinds = {}

    def wants(self, label):
        return self.kinds.get(label, (0, []))[0] < EXAMPLES

    def add(self, label, example=None):
        count, examples = self.kinds.get(label, (0, []))
        if example is not None and len(examples) < EXAMPLES:
            examples.append(example)
        self.kinds[label] = (count + 1, examples)

    def total(self):
        return sum(count for count, _ in self.kinds.values())


def compare_records(first, second, walk_a, walk_b, where, differences):
    element = 0
    owner = None
    for position, (record_a, record_b) in enumerate(itertools.zip_longest(walk_a, walk_b)):
        if record_a is None or record_b is None:
            left_a = sum(1 for _ in walk_a) + (record_a is not None)
            left_b = sum(1 for _ in walk_b) + (record_b is not None)
            differences.add("record count", f"{where}: {left_a} more records in {first.name}, "
                            f"{left_b} more in {second.name}")
            return
        offset_a, kind_a, length_a = record_a
        offset_b, kind_b, length_b = record_b
        if kind_a in ELEMENTS:
            owner = kind_a
        body_a = first.data[offset_a + 4:offset_a + length_a]
        body_b = second.data[offset_b + 4:offset_b + length_b]
        if kind_a != kind_b:
            differences.add("record kind", f"{where} record {position}: {record_name(kind_a)} in "
                            f"{first.name}, {record_name(kind_b)} in {second.name}")
            return
        if body_a != body_b:
            if kind_a in STAMPED:
                label = f"{record_name(kind_a)} time stamp"
                example = (f"{where}: {time_text(first.data, offset_a)} in {first.name}, "
                           f"{time_text(second.data, offset_b)} in {second.name}")
            else:
                label = record_name(kind_a)
                inside = f", element {element} ({record_name(owner)})" if owner is not None else ""
                example = f"{where} record {position}{inside}, offsets {offset_a} and {offset_b}"
                if first.data[offset_a + 3] == ASCII:
                    example += f", {text(body_a)!r} and {text(body_b)!r}"
            differences.add(label, example if differences.wants(label) else None)
        if kind_a == ENDEL:
            element += 1
            owner = None


def compare(first_path, second_path):
    first, second = Library(first_path), Library(second_path)
    if first.data == second.data:
        digest = hashlib.sha256(first.data).hexdigest()
        print(f"PASS {first_path} and {second_path} are equal byte for byte, sha256 {digest}")
        return 0

    differences = Differences()
    compare_records(first, second, iter(first.header), iter(second.header), "library", differences)

    for name in first.order:
        if name not in second.structures:
            differences.add("structure missing", f"{name} only in {first.name}")
    for name in second.order:
        if name not in first.structures:
            differences.add("structure missing", f"{name} only in {second.name}")

    common_a = [name for name in first.order if name in second.structures]
    common_b = [name for name in second.order if name in first.structures]
    for position, (name_a, name_b) in enumerate(zip(common_a, common_b)):
        if name_a != name_b:
            differences.add("structure order", f"position {position}: {name_a} in {first.name}, "
                            f"{name_b} in {second.name}")

    for name in common_a:
        start_a, end_a = first.structures[name]
        start_b, end_b = second.structures[name]
        if first.data[start_a:end_a] == second.data[start_b:end_b]:
            continue
        # most structures differ in BGNSTR alone, which is checked on its own to save the walk
        after_a, after_b = start_a + TIME_LENGTH, start_b + TIME_LENGTH
        if first.data[after_a:end_a] == second.data[after_b:end_b]:
            walk_a, walk_b = [(start_a, BGNSTR, TIME_LENGTH)], [(start_b, BGNSTR, TIME_LENGTH)]
        else:
            walk_a = records(first.data, first.path, start_a, end_a)
            walk_b = records(second.data, second.path, start_b, end_b)
        compare_records(first, second, iter(walk_a), iter(walk_b), name, differences)

    if first.tail != second.tail:
        differences.add("padding after ENDLIB", f"{len(first.tail)} bytes in {first.name}, "
                        f"{len(second.tail)} in {second.name}")
    for label, (count, examples) in sorted(differences.kinds.items()):
        print(f"FAIL {label}: {count} differing, first {'; '.join(examples)}")
    print(f"{first_path} and {second_path} differ in {differences.total()} records of "
          f"{len(differences.kinds)} kinds")
    return 1


def stamp(path):
    """Set the time stamps of BGNLIB and of every BGNSTR to zero, in place."""
    data = bytearray(read_gds(path))
    walk = [(offset, kind) for offset, kind, _ in records(data, path)]
    if not walk or walk[0][1] != HEADER or walk[-1][1] != ENDLIB:
        raise Unreadable(f"{path}: no GDSII stream from HEADER to ENDLIB")
    stamped = [(offset, kind) for offset, kind in walk if kind in STAMPED]
    if not stamped or stamped[0][1] != BGNLIB:
        raise Unreadable(f"{path}: no BGNLIB record")
    for offset, _ in stamped:
        data[offset + 4:offset + TIME_LENGTH] = bytes(TIME_LENGTH - 4)

    # written beside the file and moved over it, so that a failed run leaves no half-stamped GDS
    temporary = path + ".stamp"
    with open(temporary, "wb") as out:
        out.write(data)
    os.replace(temporary, path)
    print(f"{path}: {len(stamped)} time stamps set to zero, sha256 {hashlib.sha256(data).hexdigest()}")
    return 0


def warning_kind(line):
    message = re.sub(r"\s*\(line=.*$", "", line)
    if message.startswith("Warning: "):
        return message.split(": ")[1]
    return re.sub(r"'[^']*'", "'...'", message)


def merge_log(path):
    """Fail on every warning of the merge but the expected ones.

    KLayout reads the DEF with the LEF files that the technology file names. Where they can't be
    found it warns, makes dummy macros and drops the vias, and still writes a GDS.
    """
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith(MERGE_START) for line in lines):
        raise Unreadable(f"{path}: no merge in the log")

    kinds = {}
    expected = 0
    for number, line in enumerate(lines, 1):
        if not WARNING.match(line):
            continue
        if any(pattern.match(line) for pattern in EXPECTED_WARNINGS):
            expected += 1
            continue
        kind = warning_kind(line)
        count, first = kinds.get(kind, (0, None))
        kinds[kind] = (count + 1, first or f"line {number}: {line[:160]}")

    for kind, (count, first) in sorted(kinds.items()):
        print(f"FAIL {path}: {count} warnings '{kind}', first {first}")
    if kinds:
        return 1
    print(f"PASS {path}: no unexpected warning, {expected} expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="repeatable GDSII: zero time stamps, compare record by record")
    commands = parser.add_subparsers(dest="command", required=True)
    stamp_parser = commands.add_parser("stamp", help="zero the time stamps of a GDS in place")
    stamp_parser.add_argument("gds")
    compare_parser = commands.add_parser("compare", help="name the records where two GDS files differ")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")
    log_parser = commands.add_parser("merge-log", help="fail on a merge that warned of a missing LEF cell, via or layer")
    log_parser.add_argument("log")
    args = parser.parse_args()

    try:
        if args.command == "stamp":
            return stamp(args.gds)
        if args.command == "merge-log":
            return merge_log(args.log)
        return compare(args.first, args.second)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
