#!/usr/bin/env python3
"""Spare cells of a routed layout: instance, cell, place, clock, and whether an ECO has used them."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"spare_(\d+)_[a-z0-9]+_\d+$")
OUTPUTS = {"Y", "QN", "L"}


def read_def(path):
    """Units, spare components and the pins of every net that reaches a spare."""
    scale = None
    spares = {}
    pins = {}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif re.match(r"(COMPONENTS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"FAIL {path}: cannot read the component line {line.strip()}")
                name, master, x, y, orient = match.groups()
                if SPARE.match(name):
                    spares[name] = (master, int(x), int(y))
            elif section == "NETS":
                statement += line
                if ";" not in line:
                    continue
                header = statement.split("+")[0]
                words = header.split()
                if len(words) >= 2 and words[0] == "-":
                    for instance, pin in CONNECTION.findall(header):
                        if instance in spares:
                            pins[(instance, pin)] = words[1]
                statement = ""
    if scale is None or not spares:
        sys.exit(f"FAIL {path}: no units or no spare cell")
    return scale, spares, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the flow, for the flops' clocks")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    scale, spares, pins = read_def(args.layout)
    clocks = {}
    with open(args.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "clock" not in header:
            sys.exit(f"FAIL {args.spares}: columns {header}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            clocks[row["instance"]] = row["clock"]
    missing = sorted(set(spares) - set(clocks))
    if missing:
        sys.exit(f"FAIL {len(missing)} spare cells of the layout are not in {args.spares}, such as {missing[0]}")

    # A spare is used when an input has left its group's tie net or an output drives a net. The tie
    # cell counts as used only when its output has been moved off the group's tie net.
    rows = []
    used = 0
    for name in sorted(spares):
        master, x, y = spares[name]
        group = SPARE.match(name).group(1)
        tie = f"spare_{group}_tie"
        own = {pin: net for (instance, pin), net in pins.items() if instance == name}
        if name.endswith(("_tie_0",)):
            state = "free" if own.get("L") == tie else "used"
        else:
            inputs = {pin: net for pin, net in own.items() if pin not in OUTPUTS and pin != "CLK"}
            outputs = {pin: net for pin, net in own.items() if pin in OUTPUTS}
            state = "used" if outputs or any(net != tie for net in inputs.values()) else "free"
            used += state == "used"
        rows.append(f"{name}\t{master}\t{x / scale:.3f}\t{y / scale:.3f}\t{clocks[name]}\t{state}")
    with open(args.output, "w") as out:
        out.write("# written by scripts/spare_list.py from the routed layout\n")
        out.write("instance\tcell\tx_um\ty_um\tclock\tstate\n")
        out.write("\n".join(rows) + "\n")
    print(f"{len(rows)} spare cells, {used} used by an ECO")


if __name__ == "__main__":
    main()
