#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
from handoff_scan_order import read_netlist as read_cells, trace  # noqa: E402

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay", "set_input_transition",
    "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition",
    "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_timing_derate",
    "set_units",
}

failures = []



# flops that an ECO added outside the chains, from --unchained
UNCHAINED = []

def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def bit_ports(names_and_ranges):
    """{base: (direction, bits)}; bits is None for a scalar port."""
    ports = {}
    for direction, name, index in names_and_ranges:
        known = ports.setdefault(name, [direction, None if index is None else set()])
        if known[0] != direction:
            known[0] = "mixed"
        if index is not None:
            if known[1] is None:
                known[1] = set()
            known[1].add(index)
    return {name: (direction, None if bits is None else frozenset(bits)) for name, (direction, bits) in ports.items()}


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_lef(path, top):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != top:
        raise Unreadable(f"{path}: no MACRO {top}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", body, re.M)
    entries = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        if not direction:
            raise Unreadable(f"{path}: pin {pin} has no DIRECTION")
        entries.append((direction.group(1).lower(), *split_bit(pin)))
    if not entries:
        raise Unreadable(f"{path}: MACRO {top} has no signal pin")
    outline = (float(size.group(1)), float(size.group(2)))
    start = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return bit_ports(entries), outline, start


def read_liberty(path, top):
    try:
        root = liberty.parse(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except (ValueError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    libraries = root.find("library")
    if not libraries:
        raise Unreadable(f"{path}: no library group")
    library = libraries[0]
    cells = [cell for cell in library.find("cell") if cell.name() == top]
    if not cells:
        raise Unreadable(f"{path}: no cell {top}")
    types = {group.name(): group.attributes for group in library.find("type")}
    entries = []
    for pin in cells[0].find("pin"):
        entries.append((pin.attributes.get("direction", "none"), *split_bit(pin.name())))
    for bus in cells[0].find("bus"):
        kind = types.get(bus.attributes.get("bus_type", ""))
        if kind is None:
            raise Unreadable(f"{path}: bus {bus.name()} has no type")
        low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
        if int(kind["bit_width"]) != high - low + 1:
            raise Unreadable(f"{path}: type of bus {bus.name()} is {kind['bit_width']} bits wide from {low} to {high}")
        bits = {split_bit(pin.name())[1]: pin for pin in bus.find("pin")}
        for index in range(low, high + 1):
            pin = bits.get(index)
            direction = pin.attributes.get("direction") if pin else None
            entries.append((direction or bus.attributes.get("direction", "none"), bus.name(), index))
    if not entries:
        raise Unreadable(f"{path}: cell {top} has no pin")
    return bit_ports(entries), library, cells[0]


def read_netlist(path, top):
    text = read_text(path)
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    entries = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for direction, left, right, names in declaration.findall(text[start.end():end]):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if left:
                low, high = sorted((int(left), int(right)))
                entries.extend((direction, name, index) for index in range(low, high + 1))
            else:
                entries.append((direction, name, None))
    if not entries:
        raise Unreadable(f"{path}: module {top} declares no port")
    return bit_ports(entries)


def compare_ports(reference_name, reference, view_name, view):
    for name in sorted(set(reference) | set(view)):
        if name not in view:
            fail(f"port {name}: missing from {view_name}")
            continue
        if name not in reference:
            fail(f"port {name}: in {view_name}, not in {reference_name}")
            continue
        (direction, bits), (wanted_direction, wanted_bits) = view[name], reference[name]
        if direction != wanted_direction:
            fail(f"port {name}: {direction} in {view_name}, {wanted_direction} in {reference_name}")
        if (bits is None) != (wanted_bits is None):
            shape = {True: "scalar", False: "bus"}
            fail(f"port {name}: {shape[bits is None]} in {view_name}, {shape[wanted_bits is None]} in {reference_name}")
        elif bits is not None and bits != wanted_bits:
            if len(bits) != len(wanted_bits):
                fail(f"port {name}: {len(bits)} bits in {view_name}, {len(wanted_bits)} in {reference_name}")
            else:
                fail(f"port {name}: bits {min(bits)} to {max(bits)} in {view_name}, "
                     f"{min(wanted_bits)} to {max(wanted_bits)} in {reference_name}")


def sdc_commands(path):
    joined = []
    pending = ""
    for line in read_text(path).splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        if command:
            joined.append(command)
    if pending:
        raise Unreadable(f"{path}: ends inside a continued line")
    return joined


def port_exists(name, ports):
    if any(mark in name for mark in "*?"):
        return any(fnmatch.fnmatchcase(base, name) or
                   (bits and any(fnmatch.fnmatchcase(f"{base}[{index}]", name) for index in bits))
                   for base, (_, bits) in ports.items())
    base, index = split_bit(name)
    if base not in ports:
        return False
    bits = ports[base][1]
    return index is None or (bits is not None and index in bits)


def port_names(text):
    names = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))", text):
        names.extend((braced or bare).split())
    return names


def check_sdc(path, ports):
    view = os.path.basename(path)
    commands = sdc_commands(path)
    if not commands:
        raise Unreadable(f"{path}: holds no command")
    clocks = 0
    for command in commands:
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            fail(f"{view}: '{word}' is no plain SDC command: {command[:100]}")
            continue
        for hazard in ("$", "::", "get_pins", "get_cells", "get_nets", "-reference_pin", "-library"):
            if hazard in command:
                fail(f"{view}: '{hazard}' needs more than the block's ports: {command[:100]}")
        for name in port_names(command):
            if not port_exists(name, ports):
                fail(f"{view} names port {name}, which the netlist does not have")
        if word == "create_clock":
            clocks += 1
            label = re.search(r"-name\s+\{?(\S+?)\}?\s", command + " ")
            label = label.group(1) if label else "(unnamed)"
            sources = port_names(command)
            if not sources or not all(port_exists(name, ports) and ports[split_bit(name)[0]][0] == "input"
                                      for name in sources):
                fail(f"{view}: clock {label} is on no port of the netlist")
    if not clocks:
        fail(f"{view}: creates no clock")
    return len(commands)


def read_gds(path, top):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"cannot read {path}: no klayout module in {sys.executable} ({error})")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Unreadable(f"{path}: top cells {tops}, not [{top}]")
    box = layout.top_cell().dbbox()
    return (box.left, box.bottom), (box.width(), box.height()), layout.dbu


def check_manifest(path, given):
    folder = os.path.dirname(path)
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path}: lists no file")
    view = os.path.basename(path)
    listed = set()
    trees = set()
    for row in rows:
        if None in row or None in row.values() or not all(row.get(key) for key in ("file", "bytes", "sha256", "commit", "tree")):
            raise Unreadable(f"{path}: cannot read row {row}")
        name = row["file"]
        listed.add(name)
        trees.add(row["tree"])
        target = os.path.join(folder, name)
        if not os.path.isfile(target):
            fail(f"{view}: {name} is missing")
            continue
        if os.path.getsize(target) != int(row["bytes"]):
            fail(f"{view}: {name} size {os.path.getsize(target)} bytes, listed {row['bytes']}")
        digest = hashlib.sha256()
        with open(target, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != row["sha256"]:
            fail(f"{view}: {name} checksum {digest.hexdigest()[:16]} differs from the listed {row['sha256'][:16]}")
        if not re.fullmatch(r"[0-9a-f]{40}", row["commit"]):
            fail(f"{view}: {name} has no commit ({row['commit']})")
    for name in sorted(set(os.listdir(folder)) - listed - {view}):
        fail(f"{view}: {name} is in the folder but not listed")
    for path_given in given:
        if os.path.dirname(os.path.abspath(path_given)) == os.path.abspath(folder) and os.path.basename(path_given) not in listed:
            fail(f"{view} does not list {os.path.basename(path_given)}")
    return len(rows), sorted(trees), rows[0]["commit"]


def check_spares(path, cells):
    """The spare list names every spare cell of the netlist, with its cell, and no other."""
    view = os.path.basename(path)
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    columns = ["instance", "cell", "x_um", "y_um", "clock", "state"]
    if reader.fieldnames != columns:
        raise Unreadable(f"{path}: columns {reader.fieldnames}, not {columns}")
    listed = {}
    for row in reader:
        if None in row or None in row.values() or row["state"] not in ("free", "used"):
            raise Unreadable(f"{path}: cannot read row {row}")
        listed[row["instance"]] = row
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    for name in sorted(set(spares) - set(listed))[:10]:
        fail(f"{view}: {name} of the netlist is not listed")
    for name in sorted(set(listed) - set(spares))[:10]:
        fail(f"{view}: {name} is listed but not in the netlist")
    for name in sorted(set(listed) & set(spares)):
        if listed[name]["cell"] != spares[name]:
            fail(f"{view}: {name} is a {spares[name]} in the netlist, listed as {listed[name]['cell']}")
    used = sum(1 for row in listed.values() if row["state"] == "used")
    return f"{len(listed)} spare cells, {used} used"


def clock_to_output(library, cell):
    """Mean late clock-to-output over the outputs, at the first index of each table (ps)."""
    names = liberty.templates(library)
    values = []
    for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "rising_edge" or "sdf_cond" in timing.attributes:
                continue
            for table in timing.find("cell_rise"):
                variables = {name: 0.0 for name in names[table.name()][0]}
                values.append(liberty.lookup(names, table, variables))
    return sum(values) / len(values) if values else None


def check_scan_chains(path, netlist_path, top, ports):
    view = os.path.basename(path)
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    columns = ["chain", "domain", "scan_in", "scan_out", "length", "order"]
    if reader.fieldnames != columns:
        raise Unreadable(f"{path}: columns {reader.fieldnames}, not {columns}")
    chains = list(reader)
    if not chains:
        raise Unreadable(f"{path}: lists no chain")
    cells, loads, outputs = read_cells(netlist_path, top)
    listed = 0
    for chain in chains:
        if None in chain or None in chain.values():
            raise Unreadable(f"{path}: cannot read chain {chain.get('chain')}")
        order = chain["order"].split()
        listed += len(order)
        if int(chain["length"]) != len(order):
            fail(f"{view}: chain {chain['chain']} has length {chain['length']} and {len(order)} flops")
        for port, direction in ((chain["scan_in"], "input"), (chain["scan_out"], "output")):
            if not port_exists(port, ports) or ports[split_bit(port)[0]][0] != direction:
                fail(f"{view}: chain {chain['chain']} names {port}, which is no {direction} of the netlist")
        try:
            traced = trace(chain["scan_in"], chain["scan_out"], cells, loads, outputs)
        except ValueError as error:
            fail(f"{view}: chain {chain['chain']}: {error}")
            continue
        for position, (mine, found) in enumerate(zip(order, traced)):
            if mine != found:
                fail(f"{view}: chain {chain['chain']} position {position} is {mine} in the list, {found} in the netlist")
                break
        if len(traced) != len(order):
            fail(f"{view}: chain {chain['chain']} lists {len(order)} flops, the netlist stitches {len(traced)}")
    # spare flops, and the flops that an ECO adds outside the chains, are counted apart, by name
    unchained = set(UNCHAINED)
    missing = sorted(name for name in unchained if name not in cells)
    if missing:
        fail(f"{view}: flops named outside the chains are not in the netlist: {', '.join(missing)}")
    flops = sum(1 for name, cell in cells.items()
                if cell.startswith("SDFH") and not name.startswith("spare_") and name not in unchained)
    if unchained:
        print(f"{view}: {len(unchained)} flops that the ECO added stay outside the chains: {', '.join(sorted(unchained))}")
    if listed != flops:
        fail(f"{view}: {listed} flops listed, {flops} scan flops in the netlist")
    return len(chains), listed


def check_offsets(path, cells):
    view = os.path.basename(path)
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    columns = ["pin", "clock", "offset_ps", "reason"]
    if reader.fieldnames != columns:
        raise Unreadable(f"{path}: columns {reader.fieldnames}, not {columns}")
    rows = list(reader)
    if not rows:
        raise Unreadable(f"{path}: lists no clock pin")
    for row in rows:
        if None in row or None in row.values():
            raise Unreadable(f"{path}: cannot read the row of {row.get('pin')}")
        instance = row["pin"].rsplit("/", 1)[0]
        if instance not in cells:
            fail(f"{view}: {row['pin']} is on no instance of the netlist")
        if not re.fullmatch(r"-?[0-9.]+", row["offset_ps"]):
            fail(f"{view}: {row['pin']} has offset '{row['offset_ps']}'")
        if not row["reason"].strip():
            fail(f"{view}: {row['pin']} has no reason")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="ports, outline and checksums of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--chain-count", type=int, help="chains that the level's settings give")
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--spares", help="spare-cell list of the hand-off")
    parser.add_argument("--unchained", nargs="*", default=[], help="flops that an ECO added outside the chains")
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()
    UNCHAINED.extend(args.unchained)

    try:
        netlist = read_netlist(args.netlist, args.top)
        netlist_name = os.path.basename(args.netlist)
        print(f"{netlist_name}: {len(netlist)} ports, {sum(len(bits or [0]) for _, bits in netlist.values())} bits")

        lef_ports, size, origin = read_lef(args.lef, args.top)
        lef_name = os.path.basename(args.lef)
        compare_ports(netlist_name, netlist, lef_name, lef_ports)

        # mean clock to output of each mode's models, by corner
        modes = {}
        for path in args.liberty:
            view = os.path.basename(path)
            ports, library, cell = read_liberty(path, args.top)
            compare_ports(netlist_name, netlist, view, ports)
            stem = os.path.splitext(view)[0]
            # A top that reads two models under one library name keeps only the first.
            if library.name() != stem:
                fail(f"{view}: library {library.name()}, not {stem}")
            name = re.fullmatch(re.escape(args.top) + r"(?:_(\w+?))?_(SS|TT|FF)", stem)
            delay = clock_to_output(library, cell)
            if delay is None:
                fail(f"{view}: no clock-to-output arc")
            elif name:
                modes.setdefault(name.group(1) or "", {})[name.group(2)] = delay
                print(f"{view}: mean clock to output {delay:.1f} ps")
        for mode, corners in modes.items():
            label = f"{mode} " if mode else ""
            order = [corner for corner in ("SS", "TT", "FF") if corner in corners]
            for slow, fast in zip(order, order[1:]):
                if corners[fast] >= corners[slow]:
                    fail(f"clock to output: the {label}{fast} model ({corners[fast]:.1f} ps) is not faster than the "
                         f"{label}{slow} model ({corners[slow]:.1f} ps), so another corner's libraries were loaded")

        for path in args.sdc:
            count = check_sdc(path, netlist)
            print(f"{os.path.basename(path)}: {count} commands")

        if not os.path.isfile(args.scan_chains):
            raise Unreadable(f"cannot read {args.scan_chains}: no such file")
        count, flops = check_scan_chains(args.scan_chains, args.netlist, args.top, netlist)
        print(f"{os.path.basename(args.scan_chains)}: {count} chains, {flops} flops")
        if args.chain_count is not None and count != args.chain_count:
            fail(f"{os.path.basename(args.scan_chains)}: {count} chains, the settings give {args.chain_count}")

        if not os.path.isfile(args.offsets):
            raise Unreadable(f"cannot read {args.offsets}: no such file")
        print(f"{os.path.basename(args.offsets)}: {check_offsets(args.offsets, read_cells(args.netlist, args.top)[0])} clock pins")
        if args.spares:
            print(f"{os.path.basename(args.spares)}: {check_spares(args.spares, read_cells(args.netlist, args.top)[0])}")

        gds_origin, gds_size, dbu = read_gds(args.gds, args.top)
        gds_name = os.path.basename(args.gds)
        if any(abs(a - b) > dbu for a, b in zip(size, gds_size)):
            fail(f"outline: {lef_name} is {size[0]:.3f} x {size[1]:.3f} um, {gds_name} {gds_size[0]:.3f} x {gds_size[1]:.3f} um")
        if any(abs(a - b) > dbu for a, b in zip(origin, gds_origin)):
            fail(f"outline: {lef_name} starts at {origin}, {gds_name} at {gds_origin}")
        print(f"outline: {lef_name} {size[0]:.3f} x {size[1]:.3f} um, {gds_name} {gds_size[0]:.3f} x {gds_size[1]:.3f} um")

        if not os.path.isfile(args.manifest):
            raise Unreadable(f"cannot read {args.manifest}: no such file")
        given = [args.gds, args.lef, args.netlist, args.scan_chains, args.offsets, *args.liberty, *args.sdc]
        count, trees, commit = check_manifest(args.manifest, given)
        print(f"{os.path.basename(args.manifest)}: {count} files, commit {commit[:12]}, tree {', '.join(trees)}")
    except Unreadable as error:
        fail(str(error))

    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)
    print("views agree")


if __name__ == "__main__":
    main()
