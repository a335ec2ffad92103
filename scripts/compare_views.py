#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

NUMBER = re.compile(r"^-?[0-9]+(?:\.[0-9]+)?$")
CHECKS = {"max": "setup", "min": "hold"}

failures = []


def fail(message):
    if message not in failures:
        failures.append(message)
        print(f"FAIL {message}")


class Missing(Exception):
    pass


def split_line(line):
    """Numbers in front of a report line, and its description without the edge mark."""
    words = line.split()
    values = []
    while words and NUMBER.match(words[0]):
        values.append(float(words.pop(0)))
    edge = words.pop(0) if words and words[0] in ("^", "v") else ""
    return values, " ".join(words), edge


def read_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    paths = []
    for chunk in text.split("Startpoint: ")[1:]:
        start = chunk.split()[0]
        end = re.search(r"Endpoint: (\S+)", chunk)
        side = re.search(r"Path Type: (max|min)", chunk)
        if not end or not side:
            raise Missing(f"{path}: the path from {start} has no endpoint or path type")
        rows = [split_line(line) for line in chunk.splitlines()]
        slack = [values[-1] for values, words, _ in rows if words.startswith("slack") and values]
        if not slack:
            raise Missing(f"{path}: the path from {start} has no slack line")
        paths.append({"start": start, "end": end.group(1), "side": side.group(1), "rows": rows, "slack": slack[0],
                      "input": "(input port" in chunk.split("Endpoint:")[0], "output": "(output port" in chunk})
    if not paths:
        raise Missing(f"{path} holds no path")
    return paths


class Reports:
    def __init__(self, folder):
        self.folder = folder
        self.read = {}

    def path(self, kind, mode, corner, port, is_input, side):
        name = f"{kind}_{mode}_{corner}.rpt"
        if name not in self.read:
            try:
                self.read[name] = read_paths(os.path.join(self.folder, name))
            except Missing as error:
                self.read[name] = error
        if isinstance(self.read[name], Missing):
            raise self.read[name]
        found = [path for path in self.read[name] if path["side"] == side and
                 ((is_input and path["input"] and path["start"] == port) or
                  (not is_input and path["output"] and path["end"] == port))]
        if len(found) != 1:
            raise Missing(f"{name}: {len(found)} {side} paths {'from' if is_input else 'to'} {port}")
        return found[0]


def times(rows, pattern):
    return [values for values, words, _ in rows if re.match(pattern, words) and values]


def clock_port(label):
    return re.fullmatch(r"(\S+) \(in\)", label).group(1)


def block_check(path):
    """Setup (data path, plus the flop's setup, less the capture latency) or hold (capture latency, plus the
    flop's hold, less the data path) at the input port."""
    rows = path["rows"]
    external = times(rows, "input external delay")[0][-1]
    arrival = times(rows, "data arrival time")[0][-1]
    capture_edge = times(rows, r"clock \S+ \((rise|fall) edge\)")[1][-1]
    library = times(rows, r"library (setup|hold) time")[0][-2]
    labels = [words for _, words, _ in rows]
    capture_pin = rows[labels.index("clock uncertainty") - 1][0][-1]
    ports = [(values, edge) for values, words, edge in rows if words == f"{path['start']} (in)"]
    clocks = [(values, words) for values, words, _ in rows if words.endswith("(in)") and words != f"{path['start']} (in)"]
    data = arrival - external
    latency = capture_pin - capture_edge
    value = data - library - latency if path["side"] == "max" else latency + library - data
    return {
        "value": value,
        "edge": ports[0][1],
        "data_slew": ports[0][0][-3],
        "clock_slew": clocks[-1][0][-3],
        "clock": clock_port(clocks[-1][1]),
    }


def block_output(path):
    """Clock to output: the output port's arrival after the launching clock edge at the clock port."""
    rows = path["rows"]
    edge_time = times(rows, r"clock \S+ \((rise|fall) edge\)")[0][-1]
    port = [(values, edge) for values, words, edge in rows if words == f"{path['end']} (out)"]
    clocks = [(values, words) for values, words, _ in rows if words.endswith("(in)")]
    return {"value": port[0][0][-1] - edge_time, "edge": port[0][1], "clock_slew": clocks[0][0][-3],
            "clock": clock_port(clocks[0][1])}


def model_pin(cell, port, model_name):
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    found = [pin for pin in pins if pin.name() == port]
    if not found:
        raise Missing(f"{model_name} has no pin {port}")
    return found[0]


def model_arc(library, pin, model_name, timing_type, table_kind, clock, early, variables):
    """The one table of that type and edge; early clock-to-output groups carry an sdf_cond."""
    names = liberty.templates(library)
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type or timing.attributes.get("related_pin") != clock:
            continue
        if ("sdf_cond" in timing.attributes) != early:
            continue
        for table in timing.find(table_kind):
            template_names = names[table.name()][0]
            values.append(liberty.lookup(names, table, {name: variables[name] for name in template_names}))
    if len(values) != 1:
        raise Missing(f"{model_name}: {len(values)} {timing_type} {table_kind} tables of {pin.name()} "
                      f"related to {clock}{' (early)' if early else ''}")
    return values[0]


def derates(path):
    """The constraints' global early and late derates, which the top applies to the model's output arcs too."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    found = {}
    for side in ("early", "late"):
        values = re.findall(rf"^set_timing_derate -{side} ([0-9.]+)\s*$", text, re.M)
        if len(values) != 1:
            raise Missing(f"{path}: {len(values)} global {side} derates")
        found[side] = float(values[0])
    return found


def compare_arc(path, library, cell, model_name, load, derate):
    edges = {"^": "rise", "v": "fall"}
    if path["input"]:
        port = path["start"]
        block = block_check(path)
        check = CHECKS[path["side"]]
        model = model_arc(library, model_pin(cell, port, model_name), model_name, f"{check}_rising",
                          f"{edges[block['edge']]}_constraint", block["clock"], False,
                          {"related_pin_transition": block["clock_slew"], "constrained_pin_transition": block["data_slew"]})
        return f"{check} {port} {block['edge']}", model, model, block["value"]
    port = path["end"]
    block = block_output(path)
    pin = model_pin(cell, port, model_name)
    # The table counts the whole net, so the top adds the pin's own capacitance to its load.
    total = load + float(pin.attributes["capacitance"])
    early = path["side"] == "min"
    model = model_arc(library, pin, model_name, "rising_edge", f"cell_{edges[block['edge']]}", block["clock"], early,
                      {"input_net_transition": block["clock_slew"], "total_output_net_capacitance": total})
    factor = derate["early" if early else "late"]
    return f"{path['side']} clock to {port} {block['edge']}", model, model * factor, block["value"]


def port_lists(words, option):
    lists = {}
    for word in words:
        mode, _, ports = word.partition("=")
        if not mode or not ports:
            sys.exit(f"FAIL {option} {word}: give MODE=PORT,PORT")
        lists[mode] = ports.split(",")
    return lists


def main():
    parser = argparse.ArgumentParser(description="timing models against the block's own paths")
    parser.add_argument("--dir", required=True,
                        help="folder of model_MODE.sdc and the reports compare_, constraints_, standalone_ and context_MODE_CORNER.rpt")
    parser.add_argument("--handoff", required=True, help="folder of the models TOP_MODE_CORNER.lib")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="MODE=PORT,PORT for setup and hold")
    parser.add_argument("--outputs", nargs="+", required=True, help="MODE=PORT,PORT for late and early clock to output")
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints (fF)")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of model and block (ps)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    inputs = port_lists(args.inputs, "--inputs")
    outputs = port_lists(args.outputs, "--outputs")
    if set(inputs) != set(outputs):
        sys.exit(f"FAIL --inputs name modes {sorted(inputs)}, --outputs {sorted(outputs)}")

    reports = Reports(args.dir)
    arcs = []
    slacks = []
    used_derates = {}
    for mode in inputs:
        try:
            derate = derates(os.path.join(args.dir, f"model_{mode}.sdc"))
        except Missing as error:
            fail(str(error))
            continue
        used_derates[mode] = derate
        for corner in args.corners:
            model_name = f"{args.top}_{mode}_{corner}.lib"
            try:
                root = liberty.parse(os.path.join(args.handoff, model_name))
                library = root.find("library")[0]
                cell = [cell for cell in library.find("cell") if cell.name() == args.top][0]
            except OSError as error:
                fail(f"cannot read {os.path.join(args.handoff, model_name)}: {error.strerror}")
                continue
            except (IndexError, ValueError) as error:
                fail(f"{model_name}: no cell {args.top} ({error})")
                continue
            ports = [(port, True) for port in inputs[mode]] + [(port, False) for port in outputs[mode]]
            for port, is_input in ports:
                for side in ("max", "min"):
                    try:
                        path = reports.path("compare", mode, corner, port, is_input, side)
                        try:
                            arc, model, derated, block = compare_arc(path, library, cell, model_name, args.load, derate)
                        except (IndexError, KeyError, ValueError, AttributeError) as error:
                            raise Missing(f"compare_{mode}_{corner}.rpt: cannot read the {side} path from "
                                          f"{path['start']} to {path['end']} ({error!r})")
                        difference = derated - block
                        result = "pass" if abs(difference) <= args.tolerance else "FAIL"
                        arcs.append((arc, mode, corner, model, derated, block, difference, result))
                        if result == "FAIL":
                            fail(f"{arc}, {mode} {corner}: model {derated:.1f} ps, block {block:.1f} ps, "
                                 f"{abs(difference):.1f} ps apart, over the {args.tolerance:g} ps tolerance")
                        own, handoff, alone = (reports.path(kind, mode, corner, port, is_input, side)
                                               for kind in ("constraints", "standalone", "context"))
                        slacks.append((port, mode, corner, CHECKS[side], own["slack"], handoff["slack"], alone["slack"]))
                    except Missing as error:
                        fail(str(error))

    with open(args.output, "w") as out:
        factors = ", ".join(f"{mode} {derate['early']} and {derate['late']}" for mode, derate in used_derates.items())
        out.write("# written by scripts/compare_views.py; model at the reported port slews and the constraints' load,"
                  f" clock-to-output arcs derated with the constraints' early and late derates ({factors});"
                  f" tolerance {args.tolerance:g} ps\n")
        out.write("arc\tmode\tcorner\tmodel_ps\tmodel_derated_ps\tblock_ps\tdifference_ps\tresult\n")
        for arc, mode, corner, model, derated, block, difference, result in arcs:
            out.write(f"{arc}\t{mode}\t{corner}\t{model:.1f}\t{derated:.1f}\t{block:.1f}\t{difference:+.1f}\t{result}\n")
        out.write("\nport\tmode\tcorner\tcheck\tblock_constraints_ps\tblock_handoff_sdc_ps\tmodel_handoff_sdc_ps\n")
        for port, mode, corner, check, own, handoff, alone in slacks:
            out.write(f"{port}\t{mode}\t{corner}\t{check}\t{own:.1f}\t{handoff:.1f}\t{alone:.1f}\n")
    print(open(args.output).read())

    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)
    print(f"{len(arcs)} arcs within {args.tolerance:g} ps of the block")


if __name__ == "__main__":
    main()
