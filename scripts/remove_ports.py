#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="turn output ports of a netlist's top module into inner wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = [name.strip() for name in start[1].split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as one output")

    head = f"module {args.top}({', '.join(ports)});"
    with open(args.output, "w") as out:
        out.write(text[:start.start()] + head + body + text[end:])


if __name__ == "__main__":
    main()
