#!/usr/bin/env python3
import argparse
import csv
import sys


def read_table(path):
    ports = {}
    flops = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            place = (float(row["x"]), float(row["y"]))
            if row["kind"] == "port":
                ports[row["name"]] = place
            else:
                flops.append({"name": row["name"], "place": place, "domain": row["domain"], "crossing": row["crossing"] == "1"})
    return ports, flops


def strips(flops, count):
    """Equal shares of the flops, west to east."""
    ordered = sorted(flops, key=lambda flop: flop["place"])
    size = len(ordered) / count
    return [ordered[round(index * size):round((index + 1) * size)] for index in range(count)]


def u_order(strip):
    """Down the west half and up the east half, so that a chain starts and ends at the north edge."""
    ordered = sorted(strip, key=lambda flop: flop["place"][0])
    middle = len(ordered) // 2
    down = sorted(ordered[:middle], key=lambda flop: (-flop["place"][1], flop["place"][0]))
    up = sorted(ordered[middle:], key=lambda flop: (flop["place"][1], flop["place"][0]))
    return down + up


def end_clean(chain):
    """No chain ends on a flop that captures a crossing: the last flop that doesn't moves to the end."""
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index]["crossing"]:
            chain.append(chain.pop(index))
            return chain
    sys.exit("a chain holds only crossing flops")


def length(chain, ports, scan_in, scan_out):
    places = [ports[scan_in]] + [flop["place"] for flop in chain] + [ports[scan_out]]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:]))


def main():
    parser = argparse.ArgumentParser(description="scan chains by domain and place")
    parser.add_argument("--flops", required=True, help="table of the placed flops and scan ports")
    parser.add_argument("--chains", nargs="+", required=True, help="DOMAIN:COUNT, in the order of the chain numbers")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports, flops = read_table(args.flops)
    plans = []
    first = 0
    for word in args.chains:
        domain, count = word.split(":")
        count = int(count)
        own = [flop for flop in flops if flop["domain"] == domain]
        if len(own) > count * args.max_length:
            sys.exit(f"{domain}: {len(own)} flops do not fit {count} chains of {args.max_length}")
        numbers = sorted(range(first, first + count), key=lambda number: ports[f"scan_in[{number}]"][0])
        for number, strip in zip(numbers, strips(own, count)):
            plans.append((number, domain, end_clean(u_order(strip))))
        first += count
    unassigned = len(flops) - sum(len(chain) for _, _, chain in plans)
    if unassigned:
        sys.exit(f"{unassigned} flops are in no listed domain")

    plans.sort()
    with open(args.output, "w") as out:
        out.write("set scan_chains {\n")
        for number, domain, chain in plans:
            names = " ".join("{" + flop["name"] + "}" for flop in chain)
            out.write(f"  {{scan_in[{number}] scan_out[{number}] {domain} {{{names}}}}}\n")
        out.write("}\n")
    with open(args.report, "w") as report:
        report.write("chain\tdomain\tflops\twire_um\tfirst\tlast\n")
        for number, domain, chain in plans:
            wire = length(chain, ports, f"scan_in[{number}]", f"scan_out[{number}]")
            report.write(f"{number}\t{domain}\t{len(chain)}\t{wire:.0f}\t{chain[0]['name']}\t{chain[-1]['name']}\n")


if __name__ == "__main__":
    main()
