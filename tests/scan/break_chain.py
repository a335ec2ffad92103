#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one scan chain cut at its last flop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the flow")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    last = None
    for line in open(args.report):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == str(args.chain):
            last = fields[-1].replace("\\", "")
    if last is None:
        sys.exit(f"chain {args.chain} is not in {args.report}")

    text = open(args.netlist).read()
    instance = re.search(r"^\s*SDFH\w+ \\?" + re.escape(last) + r"\s+\(", text, re.M)
    if instance is None:
        sys.exit(f"{last} is no scan flop of {args.netlist}")
    end = text.index(");", instance.end())
    ports = text[instance.end():end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", ports)
    if count != 1:
        sys.exit(f"{last} has {count} SI connections")
    open(args.output, "w").write(text[:instance.end()] + cut + text[end:])
    print(f"chain {args.chain} cut at the SI pin of {last}")


if __name__ == "__main__":
    main()
