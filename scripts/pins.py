#!/usr/bin/env python3
import argparse
import re
import sys

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SIDE_PITCH = 0.256


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[layer, axis] = (int(start) / units, int(step) / units, int(count))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    placed = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, ORIENT_NAMES.get(orient, orient))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    ports = [name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) \+ NET", pins, re.M)]
    return die, tracks, placed, ports


def read_macro_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        size = None
        blocked = set()
        in_obstruction = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                blocked = set()
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["OBS"]:
                in_obstruction = True
            elif words[:1] == ["END"] and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif in_obstruction and words[:1] == ["LAYER"]:
                blocked.add(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                masters[name] = (size, blocked)
    return masters


def bit_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, -1)


def take(ports, patterns):
    """The ports that match the patterns, in the patterns' order and by bit."""
    chosen = []
    for pattern in patterns:
        found = sorted((port for port in ports if re.fullmatch(pattern, port)), key=bit_order)
        if not found:
            sys.exit(f"no port matches {pattern}")
        chosen += [port for port in found if port not in chosen]
    return chosen


class Edge:
    def __init__(self, name, layers, die, tracks, obstacles):
        self.name = name
        self.layers = layers
        self.die = die
        self.tracks = tracks
        self.obstacles = obstacles
        self.axis = "Y" if name in ("west", "east") else "X"
        self.lines = []
        self.used = set()

    def snap(self, layer, position):
        start, step, count = self.tracks[layer, self.axis]
        index = min(max(round((position - start) / step), 0), count - 1)
        while (layer, index) in self.used:
            index += 1
        self.used.add((layer, index))
        return start + index * step

    def layer_at(self, slot, position):
        free = [layer for layer in self.layers
                if not any(low <= position <= high and layer in blocked for low, high, blocked in self.obstacles)]
        if not free:
            sys.exit(f"{self.name} edge: no layer is free at {position:.3f}")
        return free[slot % len(free)]

    def place(self, ports, low, high):
        if not ports:
            return
        pitch = (high - low) / len(ports)
        for slot, port in enumerate(ports):
            position = low + (slot + 0.5) * pitch
            layer = self.layer_at(slot, position)
            position = self.snap(layer, position)
            x, y = {"west": (0, position), "east": (self.die[2], position), "north": (position, self.die[3])}[self.name]
            self.lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

    def place_at(self, ports, start, direction=1):
        """Ports at the side pitch from start, upwards or eastwards (direction 1) or the other way."""
        end = start + direction * SIDE_PITCH * len(ports)
        self.place(ports if direction > 0 else ports[::-1], min(start, end), max(start, end))
        return end


def read_layout(def_file, lef_files):
    """Die, tracks and ports of a DEF, and its placed macros as boxes with their blocked layers."""
    die, tracks, placed, ports = read_def(def_file)
    masters = read_macro_lefs(lef_files)
    macros = {}
    for name, (master, x, y, orient) in placed.items():
        if master in masters:
            (width, height), blocked = masters[master]
            macros[name] = (x, y, x + width, y + height, blocked)
    if not macros:
        sys.exit("no placed macro in the DEF")
    return die, tracks, ports, macros


def matching(macros, pattern):
    found = [box for name, box in macros.items() if re.search(pattern, name.replace(".", "/"))]
    if not found:
        sys.exit(f"no macro matches {pattern}")
    return found


def make_edges(layers, die, tracks, macros, reach):
    """The west, east and north edges, each with the spans where a macro blocks some pin layers."""
    def obstacles(edge):
        spans = []
        for x0, y0, x1, y1, blocked in macros.values():
            if edge == "west" and x0 - die[0] < reach or edge == "east" and die[2] - x1 < reach:
                spans.append((y0, y1, blocked))
            elif edge == "north" and die[3] - y1 < reach:
                spans.append((x0, x1, blocked))
        return spans

    return {name: Edge(name, layers[name], die, tracks, obstacles(name)) for name in ("west", "east", "north")}


def write_plan(edges, ports, path):
    placed_ports = [line.split("{")[1].split("}")[0] for edge in edges.values() for line in edge.lines]
    missing = sorted(set(ports) - set(placed_ports))
    if missing:
        sys.exit(f"ports without a place: {' '.join(missing[:10])}")
    if len(placed_ports) != len(set(placed_ports)):
        sys.exit("a port is placed twice")

    with open(path, "w") as out:
        for name, edge in edges.items():
            out.write(f"# {name} edge\n")
            out.write("\n".join(edge.lines) + "\n\n")


def argument_parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the placed macros")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--west", nargs="+", required=True, help="pin layers of the west edge")
    parser.add_argument("--east", nargs="+", required=True)
    parser.add_argument("--north", nargs="+", required=True)
    parser.add_argument("--edge-reach", type=float, default=3.0, help="a macro this close to an edge blocks its pins")
    parser.add_argument("-o", "--output", required=True)
    return parser


def edges_of(args):
    """The layout of --def and its three pin edges."""
    die, tracks, ports, macros = read_layout(args.def_file, args.lef)
    edges = make_edges({"west": args.west, "east": args.east, "north": args.north}, die, tracks, macros, args.edge_reach)
    return die, ports, macros, edges


def main():
    args = argument_parser("port placement from the data flow and the placed macros").parse_args()
    die, ports, macros, edges = edges_of(args)
    west, east, north = edges["west"], edges["east"], edges["north"]

    regfiles = matching(macros, r"u_ingress/u_rf\d/u_mem")
    band_top = max(box[3] for box in matching(macros, r"u_store/|u_manifest/"))
    block_low = min(box[1] for box in regfiles)
    block_high = max(box[3] for box in regfiles)

    # west: records centred on the regfiles, low bytes at the bottom as rf0 and rf1 are;
    # completions in the south-west corner just above the record store; clk_hif between them
    record = take(ports, [r"rec_valid", r"rec_ready", r"rec_data\[\d+\]"])
    west.place(record, block_low, block_high)
    completion = take(ports, [r"cpl_valid", r"cpl_ready", r"cpl_data\[\d+\]"])
    top = west.place_at(completion, band_top + 2)
    west.place(take(ports, [r"rst_hif_n", r"clk_hif"]), top + 2, min(top + 4, block_low))

    # east: acks just above the manifest, flits above them up to the north end
    acks = take(ports, [r"ack_valid", r"ack_ready", r"ack_data\[\d+\]"])
    top = east.place_at(acks, band_top + 2)
    flits = take(ports, [r"flit_credit", r"flit_valid", r"flit_last", r"flit_data\[\d+\]"])
    east.place(flits, top + 4, die[3] - 4)

    # north: clk_core at the centre between the ring's inputs and outputs, the ring's clock, reset
    # and scan chain beside them; the sixteen clk_core chains get their scan_in and scan_out side
    # by side, spread over the rest of the edge, and the clk_hif chain takes the west end
    centre = (die[0] + die[2]) / 2
    north.place(take(ports, [r"clk_core"]), centre - SIDE_PITCH / 2, centre + SIDE_PITCH / 2)
    ring_west = north.place_at(take(ports, [r"ring_in_valid", r"ring_in_data\[\d+\]"]), centre - SIDE_PITCH, -1)
    ring_east = north.place_at(take(ports, [r"ring_out_valid", r"ring_out_data\[\d+\]"]), centre + SIDE_PITCH)
    ring_west = north.place_at(take(ports, [r"clk_ring", r"rst_ring_n", r"scan_in\[17\]", r"scan_out\[17\]"]), ring_west - 2, -1)
    ring_east = north.place_at(take(ports, [r"rst_core_n", r"scan_clk", r"scan_mode", r"scan_en"]), ring_east + 2)
    north.place_at(take(ports, [r"scan_in\[16\]", r"scan_out\[16\]"]), die[0] + 4)
    chains = [take(ports, [rf"scan_in\[{index}\]", rf"scan_out\[{index}\]"]) for index in range(16)]
    spans = [(die[0] + 8, ring_west - 4, chains[:7]), (ring_east + 4, die[2] - 4, chains[7:])]
    for low, high, pairs in spans:
        step = (high - low) / len(pairs)
        for slot, pair in enumerate(pairs):
            north.place_at(pair, low + (slot + 0.5) * step - SIDE_PITCH)

    write_plan(edges, ports, args.output)


if __name__ == "__main__":
    main()
