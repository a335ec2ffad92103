#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_PORTS = {
    "west": r"rec_.*|cpl_.*|clk_hif|rst_hif_n",
    "east": r"flit_.*|ack_.*",
    "north": r"ring_.*|clk_core|clk_ring|scan_.*|rst_core_n|rst_ring_n",
}
CLOCK_PORTS = ("clk_core", "clk_hif", "clk_ring")
TOLERANCE = 0.01


def read_settings(paths):
    """Settings of the flow; a later file, such as a level's, overrides an earlier one."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = pin = None
            elif words[:1] == ["SIZE"] and name is None:
                masters.setdefault("site", {"size": (float(words[1]), float(words[3])), "block": False, "outputs": set()})
            elif words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(pin)
    return masters


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    return [" ".join(part.split()) for part in body[1].split(" ;\n")] if body else []


def read_def(path, row_height):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    rows = [tuple(map(int, match)) for match in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    core = (min(x for x, _, _, _ in rows) / units, min(y for _, y, _, _ in rows) / units,
            max(x + count * step for x, _, count, step in rows) / units, max(y for _, y, _, _ in rows) / units + row_height)
    components = {}
    for line in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", line)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            components[match[1]] = (match[2], int(place[1]) / units, int(place[2]) / units, place[3]) if place else (match[2], None, None, None)
    pins = {}
    for line in statements(text, "PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and "USE SIGNAL" in line:
            pins[match[1]] = (match[2], int(match[3]) / units, int(match[4]) / units)
    nets = {}
    layers = {}
    for line in statements(text, "NETS"):
        match = re.match(r"- (\S+) (.*)", line)
        if match:
            nets[match[1]] = re.findall(r"\( (\S+) (\S+) \)", match[2])
            layers[match[1]] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match[2]))
    supply_layers = {}
    for line in statements(text, "SPECIALNETS"):
        match = re.match(r"- (\S+) (.*)", line)
        if match:
            supply_layers[match[1]] = ("USE POWER" in line or "USE GROUND" in line, set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match[2])))
    return die, core, components, pins, nets, layers, supply_layers


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description="holds a placed layout to the floorplan and scan targets")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings, then a level's")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    faults = []

    def area(name):
        width, height = masters[name]["size"]
        return width * height

    # utilization at the floorplan: cells and macros over the core, taps aside
    row_height = masters["site"]["size"][1]
    _, core, components, _, _, _, _ = read_def(args.floorplan_def, row_height)
    used = sum(area(master) for master, *_ in components.values() if not master.startswith("TAPCELL"))
    utilization = used / ((core[2] - core[0]) * (core[3] - core[1]))
    wanted = float(settings["CORE_UTILIZATION"])
    print(f"utilization at the floorplan {utilization:.4f} (target {wanted})")
    if abs(utilization - wanted) > TOLERANCE:
        faults.append(f"utilization {utilization:.4f}, not {wanted}")

    die, core, components, pins, nets, layers, supply_layers = read_def(args.placed, row_height)
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    print(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, ratio {ratio:.4f}")
    if abs(ratio - float(settings["OUTLINE_RATIO"])) > TOLERANCE:
        faults.append(f"outline ratio {ratio:.4f}, not {settings['OUTLINE_RATIO']}")

    # macros: unturned, flush with the core edge or clear of it, pin edge free, halo empty
    halo = float(settings["MACRO_HALO"])
    clearance = float(settings["MACRO_EDGE_CLEARANCE"])
    channel = min(float(settings[key]) for key in ("STORE_PIN_CHANNEL", "REGFILE_PIN_CHANNEL", "MANIFEST_PIN_CHANNEL"))
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if masters[master]["block"]:
            width, height = masters[master]["size"]
            boxes[name] = (x, y, x + width, y + height, orient)
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        if orient not in ("N", "FN"):
            faults.append(f"{name}: orientation {orient}, not R0 or MY")
        for gap in (x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1):
            if gap < -TOLERANCE or TOLERANCE < gap < clearance:
                faults.append(f"{name}: {gap:.2f} um from a core edge")
        pin_x = x0 if orient == "N" else x1
        facing = -1 if orient == "N" else 1
        reach = [abs(other[2 if facing < 0 else 0] - pin_x) for other_name, other in boxes.items()
                 if other_name != name and other[1] < y1 and y0 < other[3] and (other[0] - pin_x) * facing >= -TOLERANCE]
        reach.append(abs((core[0] if facing < 0 else core[2]) - pin_x))
        if min(reach) < channel - TOLERANCE:
            faults.append(f"{name}: {min(reach):.2f} um in front of its pins, less than {channel}")
    for name, (master, x, y, _) in components.items():
        width, height = masters[master]["size"]
        if masters[master]["block"] or x is None:
            continue
        for macro, (x0, y0, x1, y1, _) in boxes.items():
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                faults.append(f"{name} lies within the halo of {macro}")

    # ports on their edges and layers, clk_core at the north centre
    edges = {"west": (lambda x, y: x <= die[0] + 1), "east": (lambda x, y: x >= die[2] - 1), "north": (lambda x, y: y >= die[3] - 1)}
    for name, (layer, x, y) in pins.items():
        side = next((side for side, pattern in EDGE_PORTS.items() if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        layers_wanted = settings.get(f"{side.upper()}_PIN_LAYERS", "").split() if side else []
        if side is None:
            faults.append(f"port {name} belongs to no edge")
        elif not edges[side](x, y) or layer not in layers_wanted:
            faults.append(f"port {name} at ({x:.2f}, {y:.2f}) on {layer}, not on the {side} edge on {' or '.join(layers_wanted)}")
    if "clk_core" in pins and abs(pins["clk_core"][1] - (die[0] + die[2]) / 2) > 1:
        faults.append("clk_core is not at the centre of the north edge")

    # chains: from each scan_in through SI and QN, across buffers, to its scan_out
    pins_of = {}
    inputs_of = {}
    for net, members in nets.items():
        for component, pin in members:
            pins_of.setdefault((component, pin), net)
            if component in components and pin not in masters[components[component][0]]["outputs"]:
                inputs_of.setdefault(component, []).append(pin)
    port_net = {pin: net for net, members in nets.items() for component, pin in members if component == "PIN"}
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares

    def domain(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(64):
            members = nets.get(net, [])
            ports = [pin for component, pin in members if component == "PIN" and pin in CLOCK_PORTS]
            if ports:
                return ports[0]
            drivers = [(component, pin) for component, pin in members
                       if component in components and pin in masters[components[component][0]]["outputs"]]
            if not drivers:
                return None
            component = drivers[0][0]
            inputs = inputs_of.get(component, [])
            clocks = [pins_of[(component, pin)] for pin in inputs if pins_of[(component, pin)] in [port_net.get(port) for port in CLOCK_PORTS]]
            if clocks:
                return next(port for port in CLOCK_PORTS if port_net.get(port) == clocks[0])
            net = pins_of.get((component, "CLK") if (component, "CLK") in pins_of else (component, inputs[0]))
        return None

    def next_flop(net, seen=0):
        members = nets.get(net, [])
        found = [component for component, pin in members if pin == "SI" and component in flops]
        if found or seen > 8:
            return found[0] if found else None
        for component, pin in members:
            master = components.get(component, ("",))[0]
            if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                flop = next_flop(pins_of.get((component, "Y")), seen + 1)
                if flop:
                    return flop
        return None

    limits = dict(word.split(":") for word in settings["SCAN_CHAINS"].split())
    number = 0
    expected = []
    for clock, count in limits.items():
        expected += [clock] * int(count)
    stitched = set()
    longest = int(settings["SCAN_MAX_LENGTH"])
    for number, clock in enumerate(expected):
        chain = []
        flop = next_flop(port_net.get(f"scan_in[{number}]"))
        while flop and flop not in chain:
            chain.append(flop)
            flop = next_flop(pins_of.get((flop, "QN")))
        stitched |= set(chain)
        domains = {domain(flop) for flop in chain}
        print(f"chain {number}: {len(chain)} flops, {' '.join(sorted(str(d) for d in domains))}")
        if not chain:
            faults.append(f"chain {number} is empty")
            continue
        if len(chain) > longest:
            faults.append(f"chain {number} holds {len(chain)} flops, over {longest}")
        if domains != {clock}:
            faults.append(f"chain {number} runs on {' '.join(sorted(str(d) for d in domains))}, not {clock}")
        ends = {pins_of.get((chain[-1], "QN"))} if chain else set()
        for _ in range(4):
            ends |= {pins_of.get((component, "Y")) for net in list(ends) for component, pin in nets.get(net, [])
                     if pin == "A" and re.match(r"(BUF|HB)", components.get(component, ("",))[0])}
        if port_net.get(f"scan_out[{number}]") not in ends:
            faults.append(f"chain {number} does not reach scan_out[{number}]")
    if flops - stitched:
        faults.append(f"{len(flops - stitched)} scan flops are in no chain")
        for flop in sorted(flops - stitched)[:10]:
            print(f"unchained {flop}")
    print(f"spare flops, outside the chains: {len(spares)}")
    for spare in sorted(spares):
        for pin in ("D", "SI", "SE"):
            members = nets.get(pins_of.get((spare, pin)), [])
            if not any(components.get(component, ("",))[0].startswith("TIELO") for component, _ in members):
                faults.append(f"spare flop {spare} has {pin} not tied low")

    # routing layers: signals up to the top signal layer, the layers above for supplies alone
    top = max(layer_number(settings[key].split("-")[1]) for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"))
    if top > 7:
        faults.append(f"signal routing allowed up to M{top}")
    for name, (layer, _, _) in pins.items():
        if layer_number(layer) > top:
            faults.append(f"port {name} on {layer}")
    for net, used in layers.items():
        if used and max(map(layer_number, used)) > top:
            faults.append(f"net {net} routed on {' '.join(sorted(used))}")
    for net, (supply, used) in supply_layers.items():
        if not supply and used & {"M8", "M9"}:
            faults.append(f"special net {net} on M8 or M9")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    print(f"floorplan and scan checks: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
