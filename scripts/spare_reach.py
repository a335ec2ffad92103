#!/usr/bin/env python3
"""Spare groups within reach of every register of a layout."""
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\b.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_channels(path, scale):
    """Placement blockages of the layout, which are the macros' pin channels, in um."""
    boxes = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("BLOCKAGES "):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = BLOCKAGE.match(line)
                if not match:
                    sys.exit(f"FAIL {path}: cannot read the blockage line {line.strip()}")
                boxes.append(tuple(int(value) / scale for value in match.groups()))
    return boxes


def read_components(path):
    scale = None
    components = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"FAIL {path}: cannot read the component line {line.strip()}")
                name, master, x, y = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y)))
    if scale is None or not components:
        sys.exit(f"FAIL {path}: no units or no components")
    return scale, [(name, master, x / scale, y / scale) for name, master, x, y in components]


def read_clocks(path):
    clocks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    header = lines[0].split("\t")
    if header[:2] != ["instance", "kind"] or "clock" not in header:
        sys.exit(f"FAIL {path}: columns {header}")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["kind"] == "DFF":
            clocks[row["instance"]] = row["clock"]
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the flow, for the flops' clocks")
    parser.add_argument("--registers", required=True, help="register table of the flow: kind, name, x, y, domain")
    parser.add_argument("--reach", type=float, required=True, help="um (Manhattan) within which every register has a group")
    parser.add_argument("--near", type=float, required=True, help="um (Manhattan) for the density figures and the CSRs")
    parser.add_argument("--csr", default="u_csr.", help="name prefix of the registers that need --csr-least groups near")
    parser.add_argument("--csr-least", type=int, default=3)
    parser.add_argument("--channel-groups", action="store_true",
                        help="groups may stand in the pin channels, so registers there are judged too")
    parser.add_argument("--flop-reach", type=float, default=0,
                        help="um (Manhattan) within which every clk_hif and clk_ring register has a spare flop of its clock")
    args = parser.parse_args()

    scale, components = read_components(args.layout)
    channels = read_channels(args.layout, scale)
    clocks = read_clocks(args.spares)

    groups = defaultdict(list)
    group_clock = {}
    for name, master, x, y in components:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((x, y))
            if match.group(2) == "dff":
                if name not in clocks:
                    sys.exit(f"FAIL spare flop {name} is not in {args.spares}")
                group_clock[match.group(1)] = clocks[name]
    if not groups:
        sys.exit(f"FAIL {args.layout}: no spare cell")
    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in groups.items()}

    # registers by the table of the first global placement, placed where the layout has them
    placed = {name: (x, y) for name, master, x, y in components}
    registers = []
    try:
        rows = open(args.registers).read().splitlines()[1:]
    except OSError as error:
        sys.exit(f"FAIL {args.registers}: {error.strerror}")
    for row in rows:
        fields = row.split("\t")
        if len(fields) < 5:
            sys.exit(f"FAIL {args.registers}: cannot read {row}")
        if fields[0] != "flop":
            continue
        name = fields[1].replace("\\", "")
        if name not in placed:
            sys.exit(f"FAIL register {name} is not in {args.layout}")
        registers.append((name, fields[4]) + placed[name])
    if not registers:
        sys.exit(f"FAIL {args.registers}: no register")

    counts = []
    nearest = []
    faults = []
    same_clock = defaultdict(list)
    in_channel = []
    for name, domain, x, y in registers:
        distances = sorted(abs(gx - x) + abs(gy - y) for gx, gy in centres.values())
        # Unless groups may stand in the pin channels, a register that detailed placement put in one
        # is reported apart.
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels):
            in_channel.append((distances[0], name))
            if not args.channel_groups:
                continue
        nearest.append(distances[0])
        if distances[0] > args.reach:
            faults.append(f"{name} has its nearest spare group at {distances[0]:.1f} um, beyond {args.reach:g} um")
        near = sum(1 for distance in distances if distance <= args.near)
        counts.append(near)
        if name.startswith(args.csr) and near < args.csr_least:
            faults.append(f"{name} has {near} spare groups within {args.near:g} um, fewer than {args.csr_least}")
        flops = [abs(gx - x) + abs(gy - y) for group, (gx, gy) in centres.items() if group_clock.get(group) == domain]
        same_clock[domain].append(min(flops) if flops else float("inf"))
        if args.flop_reach and domain != "clk_core" and same_clock[domain][-1] > args.flop_reach:
            faults.append(f"{name} has its nearest {domain} spare flop at {same_clock[domain][-1]:.1f} um, "
                          f"beyond {args.flop_reach:g} um")

    judged_out = set() if args.channel_groups else {name for _, name in in_channel}
    outside = [register for register in registers if register[0] not in judged_out]
    csr = sorted(count for (name, *_), count in zip(outside, counts) if name.startswith(args.csr))
    if not csr:
        faults.append(f"no register named {args.csr}*")
    ordered = sorted(counts)
    print(f"spare groups {len(groups)}, registers {len(registers)}, pin channels {len(channels)}, distances Manhattan to a group's centre")
    print(f"nearest group to a register: at most {max(nearest):.1f} um (bound {args.reach:g} um), "
          f"median {sorted(nearest)[len(nearest) // 2]:.1f} um")
    print(f"groups within {args.near:g} um of a register: least {ordered[0]}, median {ordered[len(ordered) // 2]}, "
          f"most {ordered[-1]}; {sum(1 for count in counts if count == 0)} registers have none")
    print(f"registers in a pin channel, {'judged' if args.channel_groups else 'not judged'}: {len(in_channel)}"
          + (f", nearest group at most {max(in_channel)[0]:.1f} um ({max(in_channel)[1]})" if in_channel else ""))
    if csr:
        print(f"groups within {args.near:g} um of a CSR register ({args.csr}*): least {csr[0]} "
              f"(bound {args.csr_least}), of {len(csr)} registers")
    for domain, distances in sorted(same_clock.items()):
        bound = f", bound {args.flop_reach:g} um" if args.flop_reach and domain != "clk_core" else ""
        print(f"nearest spare flop on {domain}: at most {max(distances):.1f} um from its registers "
              f"({sum(1 for group in group_clock.values() if group == domain)} groups{bound})")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_reach_um {max(nearest):.1f}")
    print(f"FIGURE spare_near_least_csr_groups {csr[0] if csr else 0}")
    print(f"FIGURE spare_channel_registers {len(in_channel)}")
    print(f"spare reach: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
