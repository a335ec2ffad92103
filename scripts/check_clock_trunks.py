#!/usr/bin/env python3
"""Hold the clock trunks of a routed DEF to the trunk rule of the specification.

The rule clock_trunk must give every layer of CLOCK_LAYERS at least twice the layer's default width
and spacing of the technology LEF, and some net must carry it.
"""
import argparse
import re
import sys


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ValueError(f"clock layers '{text}' are not a range such as M5-M6")
    low, high = int(match.group(1)), int(match.group(2))
    return [f"M{number}" for number in range(low, high + 1)]


def read_lef_defaults(path):
    defaults = {}
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
                defaults[layer] = {}
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer and len(words) == 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
                defaults[layer].setdefault(words[0].lower(), float(words[1]))
    return defaults


def read_def(path):
    units = None
    rules = {}
    trunk_wires = {}
    trunk_nets = 0
    section = None
    rule = None
    net_rule = None
    net_layers = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "NONDEFAULTRULES":
                section = "rules"
            elif words[:2] == ["END", "NONDEFAULTRULES"]:
                section = None
            elif words[0] == "NETS" and len(words) == 3:
                section = "nets"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "rules":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and rule:
                    entry = {}
                    for key in ("WIDTH", "SPACING"):
                        if key in words:
                            entry[key.lower()] = int(words[words.index(key) + 1])
                    rules[rule][words[2]] = entry
            elif section == "nets":
                if words[0] == "-":
                    net_rule = None
                    net_layers = []
                if "NONDEFAULTRULE" in words:
                    net_rule = words[words.index("NONDEFAULTRULE") + 1]
                for keyword in ("ROUTED", "NEW"):
                    if keyword in words and words.index(keyword) + 1 < len(words):
                        net_layers.append(words[words.index(keyword) + 1])
                if words[-1] == ";" and net_rule is not None:
                    trunk_nets += net_rule == "clock_trunk"
                    if net_rule == "clock_trunk":
                        for layer in net_layers:
                            trunk_wires[layer] = trunk_wires.get(layer, 0) + 1
                    net_rule = None
                    net_layers = []
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, rules, trunk_nets, trunk_wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock-layers", required=True, help="the trunk layers, such as M5-M6")
    args = parser.parse_args()

    try:
        layers = layer_range(args.clock_layers)
        defaults = read_lef_defaults(args.tech_lef)
        units, rules, trunk_nets, trunk_wires = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    rule = rules.get("clock_trunk")
    if rule is None:
        print(f"FAIL {args.def_path} has no rule clock_trunk")
        return 1
    for layer in layers:
        if layer not in defaults or "width" not in defaults[layer] or "spacing" not in defaults[layer]:
            print(f"FAIL {args.tech_lef} gives no default width and spacing of {layer}")
            failures += 1
            continue
        entry = rule.get(layer, {})
        for key in ("width", "spacing"):
            need = round(2 * defaults[layer][key] * units)
            have = entry.get(key)
            if have is None or have < need:
                print(f"FAIL clock_trunk {key} on {layer} is {have if have is not None else 'the default'}, "
                      f"twice the default is {need}")
                failures += 1
            else:
                print(f"clock_trunk {key} on {layer}: {have}")
    if trunk_nets == 0:
        print("FAIL no net carries the rule clock_trunk")
        failures += 1
    # The router may still take a trunk net off its layers for a short way; such wires are counted, not judged.
    outside = {layer: count for layer, count in trunk_wires.items()
               if layer not in layers and layer not in ("M1", "M2", "M3", "M4")}
    for layer, count in sorted(outside.items()):
        print(f"note: {count} wires of the trunk nets run on {layer}, outside the trunk layers {args.clock_layers}")
    wires = ", ".join(f"{layer} {count}" for layer, count in sorted(trunk_wires.items()))
    print(f"trunk nets with the rule: {trunk_nets}; their wires by layer: {wires}")
    if failures:
        return 1
    print(f"PASS the trunk rule covers {args.clock_layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
