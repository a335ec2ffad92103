#!/usr/bin/env python3
import re
import sys

from pins import SIDE_PITCH, argument_parser, edges_of, matching, take, write_plan


def main():
    parser = argument_parser("port placement of the long-reach derivative")
    parser.add_argument("--chains", nargs="+", required=True, help="DOMAIN:COUNT, in the order of the chain numbers")
    args = parser.parse_args()
    die, ports, macros, edges = edges_of(args)
    west, east, north = edges["west"], edges["east"], edges["north"]

    chain_numbers = {}
    first = 0
    for word in args.chains:
        domain, count = word.split(":")
        chain_numbers[domain] = list(range(first, first + int(count)))
        first += int(count)
    if sorted(chain_numbers) != ["clk_core", "clk_hif", "clk_ring"] or len(chain_numbers["clk_hif"]) != 1 \
            or len(chain_numbers["clk_ring"]) != 1:
        sys.exit(f"chains {' '.join(args.chains)}: one clk_hif and one clk_ring chain expected beside clk_core's")
    chain_ports = {f"scan_{kind}[{number}]" for number in range(first) for kind in ("in", "out")}
    scan_ports = {port for port in ports if re.fullmatch(r"scan_(in|out)\[\d+\]", port)}
    if scan_ports != chain_ports:
        sys.exit(f"{len(scan_ports) // 2} scan port pairs in the design, {first} chains in {' '.join(args.chains)}")

    regfiles = matching(macros, r"u_ingress/u_rf\d/u_mem")
    store = matching(macros, r"u_store/")
    manifest = matching(macros, r"u_manifest/")
    store_bottom = min(box[1] for box in store)
    block_low = min(box[1] for box in regfiles)
    block_high = max(box[3] for box in regfiles)

    # west: records centred on the regfiles, low bytes at the bottom as rf0 and rf1 are;
    # completions between the regfiles and the south edge, clk_hif between the two groups
    record = take(ports, [r"rec_valid", r"rec_ready", r"rec_data\[\d+\]"])
    west.place(record, block_low, block_high)
    completion = take(ports, [r"cpl_valid", r"cpl_ready", r"cpl_data\[\d+\]"])
    west.place(completion, die[1] + 1, block_low - 2)
    west.place(take(ports, [r"rst_hif_n", r"clk_hif"]), block_low - 2, block_low - 0.5)

    # east: flits along the band of the rotator, CRC and egress below the store; acks beside the
    # manifest, where the ack unit and the ack table stand
    flits = take(ports, [r"flit_credit", r"flit_valid", r"flit_last", r"flit_data\[\d+\]"])
    east.place(flits, die[1] + 2, store_bottom)
    acks = take(ports, [r"ack_valid", r"ack_ready", r"ack_data\[\d+\]"])
    manifest_middle = (min(box[1] for box in manifest) + max(box[3] for box in manifest)) / 2
    east.place_at(acks, manifest_middle - SIDE_PITCH * len(acks) / 2)

    # north: clk_core at the centre between the ring's inputs and outputs, the ring's clock, reset
    # and chain beside them; the clk_core chains get their scan_in and scan_out side by side,
    # spread over the rest of the edge, and the clk_hif chain takes the west end
    hif_chain = chain_numbers["clk_hif"][0]
    ring_chain = chain_numbers["clk_ring"][0]
    centre = (die[0] + die[2]) / 2
    north.place(take(ports, [r"clk_core"]), centre - SIDE_PITCH / 2, centre + SIDE_PITCH / 2)
    ring_west = north.place_at(take(ports, [r"ring_in_valid", r"ring_in_data\[\d+\]"]), centre - SIDE_PITCH, -1)
    ring_east = north.place_at(take(ports, [r"ring_out_valid", r"ring_out_data\[\d+\]"]), centre + SIDE_PITCH)
    ring_west = north.place_at(take(ports, [r"clk_ring", r"rst_ring_n", rf"scan_in\[{ring_chain}\]", rf"scan_out\[{ring_chain}\]"]),
                               ring_west - 2, -1)
    ring_east = north.place_at(take(ports, [r"rst_core_n", r"scan_clk", r"scan_mode", r"scan_en"]), ring_east + 2)
    north.place_at(take(ports, [rf"scan_in\[{hif_chain}\]", rf"scan_out\[{hif_chain}\]"]), die[0] + 4)
    chains = [take(ports, [rf"scan_in\[{number}\]", rf"scan_out\[{number}\]"]) for number in chain_numbers["clk_core"]]
    west_span = ring_west - 4 - (die[0] + 8)
    east_span = die[2] - 4 - (ring_east + 4)
    west_count = round(len(chains) * west_span / (west_span + east_span))
    spans = [(die[0] + 8, ring_west - 4, chains[:west_count]), (ring_east + 4, die[2] - 4, chains[west_count:])]
    for low, high, pairs in spans:
        step = (high - low) / max(len(pairs), 1)
        for slot, pair in enumerate(pairs):
            north.place_at(pair, low + (slot + 0.5) * step - SIDE_PITCH)

    write_plan(edges, ports, args.output)


if __name__ == "__main__":
    main()
