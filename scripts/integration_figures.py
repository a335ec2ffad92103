#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# port groups: clock, output pins, input pins, whether a pin may carry no arc at all
# Every ring bit is registered. On the east edge ack_data[63:25] drive nothing, so their pins have
# no arcs; they are counted and shown, while a pin with some arcs must have all four.
GROUPS = {
    "ring": ("clk_ring", ["ring_out_*"], ["ring_in_*"], False),
    "east": ("clk_core", ["flit_*", "ack_*"], ["flit_*", "ack_*"], True),
    "west": ("clk_hif", ["rec_*", "cpl_*"], ["rec_*", "cpl_*"], True),
}

# The models were written without a driving cell, so the hand-off reads them at 0 ps on the clock
# and on the data pins, as the comparison with the block's own paths does.
SLEW = 0.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Missing(Exception):
    pass


def constraint(text, pattern, what, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Missing(f"{path}: {len(found)} lines give {what}")
    return float(found[0])


def read_sdc_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    # a level's constraints may source the base's; helpers outside the project hold no budgets
    for sourced in re.findall(r"^source (\S+)\s*$", text, re.M):
        if not os.path.isabs(sourced):
            text += read_sdc_text(sourced)
    return text


def read_constraints(path):
    text = read_sdc_text(path)
    return {
        "early": constraint(text, r"^set_timing_derate -early ([0-9.]+)\s*$", "the global early derate", path),
        "late": constraint(text, r"^set_timing_derate -late ([0-9.]+)\s*$", "the global late derate", path),
        "load": constraint(text, r"^set_load ([0-9.]+) \[all_outputs\]\s*$", "the output load", path),
        "hold_uncertainty": constraint(text, r"^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]\s*$",
                                       "the hold uncertainty", path),
        "ring_budget": constraint(text, r"^set_output_delay \{\*\}\$ring -max ([0-9.]+) \$ring_outputs\s*$",
                                  "the ring output budget", path),
    }


def read_model(folder, top, corner):
    path = os.path.join(folder, f"{top}_func_{corner}.lib")
    try:
        root = liberty.parse(path)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Missing(str(error))
    libraries = root.find("library")
    cells = [cell for library in libraries for cell in library.find("cell") if cell.name() == top]
    if len(cells) != 1:
        raise Missing(f"{path}: {len(cells)} cells named {top}")
    return os.path.basename(path), libraries[0], cells[0], liberty.templates(libraries[0])


def pins(cell, patterns, direction):
    every = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    return [pin for pin in every if pin.attributes.get("direction") == direction
            and any(fnmatch.fnmatchcase(pin.name(), pattern) for pattern in patterns)]


def table_values(templates, pin, clock, timing_type, kinds, early, variables):
    """Every table of that kind on the pin's arcs from the clock; early clock-to-output arcs carry an sdf_cond."""
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type or timing.attributes.get("related_pin") != clock:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        for table in timing.find("cell_rise") + timing.find("cell_fall") + timing.find("rise_constraint") + \
                timing.find("fall_constraint"):
            if table.kind not in kinds:
                continue
            # lookup writes a table's own index into the template, so each call gets a copy
            names, axes = templates[table.name()]
            copy = {table.name(): (names, [list(axis) for axis in axes])}
            values.append((liberty.lookup(copy, table, variables), table.kind))
    return values


def clock_to_output(model, pin_list, clock, early, load):
    name, _, _, templates = model
    worst = None
    for pin in pin_list:
        # the tables count the whole net, so the pin's own capacitance is added to the load
        load_here = load + float(pin.attributes["capacitance"])
        variables = {"input_net_transition": SLEW, "total_output_net_capacitance": load_here}
        values = table_values(templates, pin, clock, "rising_edge", ("cell_rise", "cell_fall"), early, variables)
        if len(values) != 2:
            fail(f"{name}: {pin.name()} has {len(values)} {'early' if early else 'late'} clock-to-output tables from "
                 f"{clock}, not a rise and a fall")
            continue
        for value, kind in values:
            if worst is None or (value < worst[0] if early else value > worst[0]):
                worst = (value, f"{pin.name()} {kind[5:]}")
    return worst


def largest_check(model, pin_list, clock, timing_type):
    name, _, _, templates = model
    worst = None
    for pin in pin_list:
        variables = {"related_pin_transition": SLEW, "constrained_pin_transition": SLEW}
        values = table_values(templates, pin, clock, timing_type, ("rise_constraint", "fall_constraint"), None, variables)
        if len(values) != 2:
            fail(f"{name}: {pin.name()} has {len(values)} {timing_type} tables from {clock}, not a rise and a fall")
            continue
        for value, kind in values:
            if worst is None or value > worst[0]:
                worst = (value, f"{pin.name()} {kind.split('_')[0]}")
    return worst


def read_layout(path):
    """Outline, pin shapes and macros of a DEF; every pin is placed in orientation N."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Missing(f"{path}: no units, rectangular die area at the origin or pin section")
    scale = float(units.group(1))
    width, height = (int(value) / scale for value in die.groups())

    shapes = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        port = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)|"
                                 r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement):
            if match.group(1):
                port.append((match.group(1), [int(value) for value in match.groups()[1:5]]))
                continue
            if match.group(8) != "N":
                raise Missing(f"{path}: pin {name} is placed in orientation {match.group(8)}, which is not read")
            x, y = int(match.group(6)), int(match.group(7))
            for layer, (x0, y0, x1, y1) in port:
                shapes.setdefault(name, []).append((layer, (x + x0) / scale, (y + y0) / scale,
                                                    (x + x1) / scale, (y + y1) / scale))
            port = []
        if name not in shapes:
            raise Missing(f"{path}: pin {name} has no placed shape")

    macros = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for master in re.findall(r"^\s*- \S+ (fake\w+) ", components.group(1) if components else "", re.M):
        macros[master] = macros.get(master, 0) + 1
    return width, height, shapes, macros


def edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                         ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else None


def bus(name):
    return name.split("[")[0]


def layout_figures(path):
    width, height, shapes, macros = read_layout(path)
    print(f"outline {width:.3f} x {height:.3f} um, {width * height:,.1f} um2")
    figures = [("die_width_um", width), ("die_height_um", height), ("die_area_um2", width * height)]

    # signal pins by edge
    sides = {}
    for name, pin_shapes in sorted(shapes.items()):
        if name in ("VDD", "VSS"):
            continue
        found = {edge(shape, width, height) for shape in pin_shapes}
        if len(found) != 1 or None in found:
            fail(f"{path}: pin {name} is not on exactly one edge of the die")
            continue
        layers, buses = sides.setdefault(found.pop(), (set(), {}))
        layers.update(shape[0] for shape in pin_shapes)
        buses[bus(name)] = buses.get(bus(name), 0) + 1
    for side in ("west", "east", "north", "south"):
        if side not in sides:
            continue
        layers, buses = sides[side]
        print(f"{side} edge: {sum(buses.values())} pins on {' '.join(sorted(layers))}: "
              + ", ".join(f"{name} ({count})" for name, count in sorted(buses.items())))
        figures.append((f"pins_{side}", sum(buses.values())))

    # ring and clock pins along the north edge
    for name in ("ring_in", "ring_out"):
        xs = [x for pin, pin_shapes in shapes.items() if pin.startswith(name + "_")
              for _, x0, _, x1, _ in pin_shapes for x in (x0, x1)]
        if not xs:
            fail(f"{path}: no pin {name}_*")
            continue
        print(f"{name}_* spans x = {min(xs):.1f} to {max(xs):.1f} um")
        figures += [(f"{name}_x_min_um", min(xs)), (f"{name}_x_max_um", max(xs))]
    for name in ("clk_core", "clk_hif", "clk_ring"):
        if name not in shapes:
            fail(f"{path}: no pin {name}")
            continue
        layer, x0, y0, x1, y1 = shapes[name][0]
        print(f"{name} at x = {(x0 + x1) / 2:.3f}, y = {(y0 + y1) / 2:.3f} um on {layer}")
        figures += [(f"{name}_x_um", (x0 + x1) / 2), (f"{name}_y_um", (y0 + y1) / 2)]

    # supply straps: vertical on M9, horizontal on M8
    for net in ("VDD", "VSS"):
        for layer, axis in (("M9", 0), ("M8", 1)):
            straps = sorted(shape for shape in shapes.get(net, []) if shape[0] == layer)
            if not straps:
                fail(f"{path}: {net} has no pin shape on {layer}")
                continue
            centres = sorted((shape[1 + axis] + shape[3 + axis]) / 2 for shape in straps)
            widths = {round(shape[3 + axis] - shape[1 + axis], 3) for shape in straps}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            print(f"{net} on {layer}: {len(straps)} straps of {' '.join(f'{w:g}' for w in sorted(widths))} um, "
                  f"centres {centres[0]:.2f} to {centres[-1]:.2f} um, pitch {' '.join(f'{p:g}' for p in sorted(pitches)) or '-'} um")
            figures += [(f"{net}_{layer}_straps", len(straps)), (f"{net}_{layer}_first_um", centres[0])]

    print("macros: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    figures.append(("macros", sum(macros.values())))
    return figures


def clock_figures(paths):
    figures = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
            continue
        corner = re.findall(r"^clk_core at (\w+), no derate", text, re.M)
        values = {name: re.findall(rf"^FIGURE clk_core_{name}_ps ([0-9.]+)\s*$", text, re.M)
                  for name in ("insertion", "insertion_mean", "skew")}
        if len(corner) != 1 or any(len(found) != 1 for found in values.values()):
            fail(f"{path}: not one corner with its insertion, mean and skew")
            continue
        if re.search(r"^FAIL ", text, re.M) or not re.search(r"^clock targets met\s*$", text, re.M):
            fail(f"{path}: the clock targets at {corner[0]} are not met")
        print(f"clk_core at {corner[0]}: latest register {values['insertion'][0]} ps, "
              f"mean {values['insertion_mean'][0]} ps, skew {values['skew'][0]} ps")
        figures += [(f"clk_core_{name}_{corner[0]}_ps", float(found[0])) for name, found in values.items()]
    return figures


def main():
    parser = argparse.ArgumentParser(description="port figures of the integration notes from the hand-off's timing models")
    parser.add_argument("--handoff", required=True, help="folder of the models TOP_func_CORNER.lib")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, for the derates, load, hold uncertainty and ring budget")
    parser.add_argument("--groups", nargs="+", choices=sorted(GROUPS), default=["ring", "east", "west"])
    parser.add_argument("--def", dest="layout", help="routed DEF, for the outline, pins, supply straps and macros")
    parser.add_argument("--clocks", nargs="+", default=[], help="clk_core insertion reports, one a corner")
    parser.add_argument("--scan-chains", type=int, help="the level's chain count, which scan_in and scan_out must match")
    args = parser.parse_args()

    try:
        sdc = read_constraints(args.sdc)
        slow = read_model(args.handoff, args.top, "SS")
        fast = read_model(args.handoff, args.top, "FF")
    except Missing as error:
        fail(str(error))
        sys.exit(1)

    rows = []
    figures = []
    notes = []

    # a model of another level has another scan width
    if args.scan_chains is not None:
        for model in (slow, fast):
            for name, direction in (("scan_in", "input"), ("scan_out", "output")):
                width = len(pins(model[2], [f"{name}[[]*[]]"], direction))
                if width != args.scan_chains:
                    fail(f"{model[0]}: {name} has {width} bits, not the level's {args.scan_chains} chains")
    for group in args.groups:
        clock, output_patterns, input_patterns, may_be_untimed = GROUPS[group]
        timed = {}
        names = {}
        for model in (slow, fast):
            for patterns, direction in ((output_patterns, "output"), (input_patterns, "input")):
                matched = pins(model[2], patterns, direction)
                if not matched:
                    fail(f"{model[0]}: no {direction} pin matches {' '.join(patterns)}")
                untimed = [pin.name() for pin in matched if not pin.find("timing")]
                if untimed and not may_be_untimed:
                    for name in untimed:
                        fail(f"{model[0]}: {group} {direction} {name} has no arc")
                elif untimed:
                    notes.append(f"{model[0]}: {len(untimed)} {group} {direction}s without arcs "
                                 f"({untimed[0]} to {untimed[-1]})")
                timed[model[0], direction] = [pin for pin in matched if pin.name() not in untimed]
                names[model[0], direction] = {pin.name() for pin in matched}

        for direction in ("output", "input"):
            for name in sorted(names[slow[0], direction] ^ names[fast[0], direction]):
                absent = fast[0] if name in names[slow[0], direction] else slow[0]
                fail(f"{absent}: no {group} {direction} {name}")

        late = clock_to_output(slow, timed[slow[0], "output"], clock, False, sdc["load"])
        setup = largest_check(slow, timed[slow[0], "input"], clock, "setup_rising")
        early = clock_to_output(fast, timed[fast[0], "output"], clock, True, sdc["load"])
        hold = largest_check(fast, timed[fast[0], "input"], clock, "hold_rising")
        if None in (late, setup, early, hold):
            fail(f"{group} ports: a figure has no arc to come from")
            continue

        rows += [
            (group, "SS", "latest clock to output", late[0], late[0] * sdc["late"], late[1]),
            (group, "SS", "largest setup", setup[0], None, setup[1]),
            (group, "FF", "earliest clock to output", early[0], early[0] * sdc["early"], early[1]),
            (group, "FF", "largest hold", hold[0], None, hold[1]),
        ]
        figures += [
            (f"{group}_clock_to_output_SS_ps", late[0]),
            (f"{group}_clock_to_output_SS_derated_ps", late[0] * sdc["late"]),
            (f"{group}_setup_SS_ps", setup[0]),
            (f"{group}_earliest_output_FF_ps", early[0]),
            (f"{group}_earliest_output_FF_derated_ps", early[0] * sdc["early"]),
            (f"{group}_hold_FF_ps", hold[0]),
        ]

        # Between two instances the sender's ring output meets the receiver's ring input. The receiver's
        # lag is given with the output not derated and with the early derate that a top applies to the model.
        if group == "ring":
            figures += [
                ("ring_link_budget_ps", sdc["ring_budget"] - late[0] * sdc["late"]),
                ("ring_receiver_lag_ps", early[0] - hold[0] - sdc["hold_uncertainty"]),
                ("ring_receiver_lag_derated_ps", early[0] * sdc["early"] - hold[0] - sdc["hold_uncertainty"]),
            ]

    print(f"{args.top} in {args.handoff}: func models at SS and FF, {sdc['load']:g} fF plus the pin, slews {SLEW:g} ps, "
          f"derates {sdc['late']:g} late and {sdc['early']:g} early")
    print(f"{'ports':6}{'corner':8}{'figure':26}{'model ps':>10}{'derated ps':>12}  pin")
    for group, corner, what, value, derated, pin in rows:
        derated_text = f"{derated:.1f}" if derated is not None else "-"
        print(f"{group:6}{corner:8}{what:26}{value:10.1f}{derated_text:>12}  {pin}")
    for note in notes:
        print(note)

    if args.layout:
        try:
            figures += layout_figures(args.layout)
        except Missing as error:
            fail(str(error))
    figures += clock_figures(args.clocks)

    # figures of a failed input are never printed, so that no stale or partial figure is copied
    if not failures:
        for name, value in figures:
            print(f"FIGURE {name} {value:.1f}")

    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
