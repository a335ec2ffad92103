#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of an RTL file and its file list with the reset of one register removed")
    parser.add_argument("--list", required=True, help="file list of the RTL")
    parser.add_argument("--file", required=True, help="RTL file, as named in the list")
    parser.add_argument("--register", required=True)
    parser.add_argument("-o", "--output", required=True, help="folder for the copies")
    args = parser.parse_args()

    lines = open(args.file).read().split("\n")
    assignment = re.compile(r"\s*" + re.escape(args.register) + r"\s*<=")
    in_reset = False
    removed = None
    for number, line in enumerate(lines):
        if re.match(r"\s*if \(\w*rst\w*\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            removed = number
            break
    if removed is None:
        sys.exit(f"{args.file}: no reset of {args.register}")
    print(f"{args.file}:{removed + 1}: removed '{lines[removed].strip()}'")
    del lines[removed]

    name = args.file.split("/")[-1]
    open(f"{args.output}/{name}", "w").write("\n".join(lines))
    listed = open(args.list).read().split("\n")
    if listed.count(args.file) != 1:
        sys.exit(f"{args.list} does not list {args.file} once")
    listed[listed.index(args.file)] = f"{args.output}/{name}"
    open(f"{args.output}/files.f", "w").write("\n".join(listed))


if __name__ == "__main__":
    main()
