#!/usr/bin/env python3
"""Write an ECO's change file from a cone mapped onto library cells.

The cone's cells become 'cell' lines, in the order of their inputs, so that the spare mapping meets
every cell after the cells that drive it. A master of the spare mix is written as its kind, and any
other master only with --function, as a functional ECO adds new cells. Its ports become the nets that the
pin table names. Lines of the template are copied, and @CONE and @LOADS NET OLD_NET are replaced by the
cone and by a 'connect' of every load of OLD_NET in the released netlist, scan inputs left out.
"""
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "CON", "SN", "H", "L"}


def read_mix(path):
    kinds = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        kind, master = line.split("\t")[:2]
        kinds[master] = kind
    return kinds


def read_pins(path):
    pins = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split("\t")
        if len(words) != 2:
            sys.exit(f"FAIL {path}: line '{line}' is not PORT<tab>NET")
        pins[words[0]] = words[1]
    return pins


def instances(text):
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in body.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield master, name.lstrip("\\"), dict(connection.findall(pins))


def net_name(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def cone_lines(path, kinds, pins, function):
    cells = []
    for master, name, connections in instances(open(path).read()):
        if master not in kinds and not function:
            sys.exit(f"FAIL {path}: {name} is a {master}, no master of the spare mix")
        cells.append((name, kinds.get(master, master), {pin: net_name(net) for pin, net in connections.items()}))
    if not cells:
        sys.exit(f"FAIL {path}: no cell")
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", open(path).read()))
    if assigns:
        sys.exit(f"FAIL {path}: assignments left in the cone: {', '.join(sorted(assigns))}")

    names = {}
    for port, reference in pins.items():
        names[port] = reference
    for name, kind, connections in cells:
        for pin, net in connections.items():
            if net in names:
                continue
            if pin in OUTPUTS:
                names[net] = "eco_more_" + re.sub(r"\W", "", net.lstrip("_"))
    unknown = sorted({net for _, _, connections in cells for net in connections.values() if net not in names})
    if unknown:
        sys.exit(f"FAIL {path}: nets neither driven in the cone nor in the pin table: {', '.join(unknown)}")

    # inputs before the cells they drive
    driven = {connections[pin]: name for name, _, connections in cells for pin in connections if pin in OUTPUTS}
    order = []
    placed = set()
    pending = list(cells)
    while pending:
        left = []
        for cell in pending:
            inputs = [net for pin, net in cell[2].items() if pin not in OUTPUTS]
            if all(driven.get(net) in placed or net not in driven for net in inputs):
                order.append(cell)
                placed.add(cell[0])
            else:
                left.append(cell)
        if len(left) == len(pending):
            sys.exit(f"FAIL {path}: the cone has a loop")
        pending = left

    lines = []
    for number, (name, kind, connections) in enumerate(order):
        words = ["cell", f"eco_more_{number:02d}", kind]
        words += [f"{pin}={names[net]}" for pin, net in sorted(connections.items())]
        lines.append(" ".join(words))
    return lines


def loads(netlist, reference):
    instance, pin = reference.rsplit("/", 1)
    found = None
    drivers = {}
    users = []
    for master, name, connections in instances(open(netlist).read()):
        base = name.split("$")[0]
        for terminal, net in connections.items():
            net = net_name(net)
            if base == instance and terminal == pin:
                found = net
            if terminal not in OUTPUTS:
                users.append((name, terminal, net))
    if found is None:
        sys.exit(f"FAIL {netlist}: no pin {reference}")
    result = [(name, terminal) for name, terminal, net in users if net == found and terminal != "SI"]
    if not result:
        sys.exit(f"FAIL {netlist}: {reference} drives no load but scan inputs")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cone", required=True, help="cone netlist in the spare mix's masters")
    parser.add_argument("--pins", required=True, help="table of the cone's ports and their nets")
    parser.add_argument("--mix", required=True, help="the spare mix")
    parser.add_argument("--netlist", required=True, help="the released routed netlist")
    parser.add_argument("--template", required=True)
    parser.add_argument("--header", default="")
    parser.add_argument("--function", action="store_true", help="allow masters outside the spare mix")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kinds = read_mix(args.mix)
    pins = read_pins(args.pins)
    out = []
    if args.header:
        out.append(f"# {args.header}")
    for line in open(args.template):
        words = line.split()
        if words[:1] == ["@CONE"]:
            out += cone_lines(args.cone, kinds, pins, args.function)
        elif words[:1] == ["@LOADS"]:
            if len(words) != 3:
                sys.exit(f"FAIL {args.template}: '@LOADS NET OLD_NET' expected, got '{line.strip()}'")
            for name, terminal in loads(args.netlist, words[2]):
                base = name.split("$")[0] if name.startswith("u_") else name
                out.append(f"connect {base}/{terminal} {words[1]}")
        else:
            out.append(line.rstrip("\n"))
    open(args.output, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
