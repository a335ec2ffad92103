#!/usr/bin/env python3
import argparse
import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_table(path, columns):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < columns:
                raise ValueError(f"{path}:{number}: fewer than {columns} fields")
            rows.append((number, fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description="rename instances of a netlist, each exactly once")
    parser.add_argument("--names", required=True, help="cell of the change and the register name it takes, one pair a line")
    parser.add_argument("--spares", help="the spare mapping's report, to find the spare that took each cell")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        pairs = [(number, fields[0], fields[1]) for number, fields in read_table(args.names, 2)]
        spare_of = {}
        if args.spares:
            for _, fields in read_table(args.spares, 3):
                spare_of[fields[0]] = fields[2]
        text = open(args.netlist).read()
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    status = 0
    for number, cell, register in pairs:
        old = spare_of.get(cell, cell) if args.spares else cell
        if args.spares and cell not in spare_of:
            print(f"FAIL {args.names}:{number}: {cell} took no spare in {args.spares}")
            status = 1
            continue
        declaration = re.compile(rf"^(\s*\S+\s+){re.escape(verilog_name(old))}(\s*\()", re.M)
        taken = re.compile(rf"^\s*\S+\s+{re.escape(verilog_name(register))}\s*\(", re.M)
        if taken.search(text):
            print(f"FAIL {args.names}:{number}: the netlist already has an instance {register}")
            status = 1
            continue
        text, count = declaration.subn(lambda match: match[1] + verilog_name(register) + match[2], text)
        if count != 1:
            print(f"FAIL {args.names}:{number}: {count} instances named {old}")
            status = 1
            continue
        print(f"renamed {old} to {register}")
    if status:
        return status

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
