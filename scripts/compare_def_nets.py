#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
STATEMENT = re.compile(r'"(?:[^"\\]|\\.)*"|(?<!\S)[-;](?!\S)')
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CompareError(Exception):
    pass


class Def:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise CompareError(f"cannot read {path}: {error.strerror}")
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CompareError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units[1])
        self.sections = {}
        self.rest = []
        last = 0
        for name in SECTIONS:
            head = re.compile(rf"^{name} (\d+) ;[^\n]*\n", re.M).search(text, last)
            if not head:
                # a section that a writer leaves out when empty
                if re.search(rf"^{name} ", text, re.M):
                    raise CompareError(f"{path}: {name} is out of the usual order of sections")
                self.sections[name] = {"raw": "", "items": {}}
                continue
            end = re.compile(rf"^END {name}[ \t]*\n?", re.M).search(text, head.end())
            if not end:
                raise CompareError(f"{path}: no END {name}")
            self.rest.append(uncommented(text[last:head.start()]))
            body = text[head.end():end.start()]
            self.sections[name] = {"raw": text[head.start():end.end()], "items": self.split(name, body, int(head[1]))}
            last = end.end()
        self.rest.append(uncommented(text[last:]))

    def split(self, name, body, count):
        items = {}
        start = None
        last = 0
        for match in STATEMENT.finditer(body):
            word = match.group()
            if word == "-" and start is None:
                if body[last:match.start()].strip():
                    raise CompareError(f"{self.path}: {name}: cannot read {body[last:match.start()].strip()[:80]}")
                start = match.start()
            elif word == ";" and start is not None:
                statement = body[start:match.end()]
                key = statement.split(None, 2)[1]
                if key in items:
                    raise CompareError(f"{self.path}: {name}: {key} appears twice")
                items[key] = statement
                start = None
                last = match.end()
        if start is not None or body[last:].strip():
            raise CompareError(f"{self.path}: {name} ends inside a statement")
        if len(items) != count:
            raise CompareError(f"{self.path}: {len(items)} statements in {name}, {count} declared")
        return items


def uncommented(text):
    return re.sub(r"^[ \t]*#[^\n]*\n", "", text, flags=re.M)


def normal(statement):
    return " ".join(TOKEN.findall(statement))


# components
def placement(statement):
    words = TOKEN.findall(statement)
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[index - 1] == "+":
            if word == "UNPLACED":
                place = (word,)
            else:
                place = (word, words[index + 2], words[index + 3], words[index + 5])
    return words[2], place


def compare_components(base, eco):
    found = {"added": [], "removed": [], "new master": [], "moved": [], "other attributes": []}
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            found["removed"].append(name)
        elif name not in base:
            found["added"].append(name)
        elif base[name] != eco[name] and normal(base[name]) != normal(eco[name]):
            (old_master, old_place), (new_master, new_place) = placement(base[name]), placement(eco[name])
            if old_master != new_master:
                found["new master"].append(f"{name} {old_master} -> {new_master}")
            elif old_place != new_place:
                found["moved"].append(f"{name} {' '.join(old_place or ('none',))} -> {' '.join(new_place or ('none',))}")
            else:
                found["other attributes"].append(name)
    return found


def compare_statements(base, eco):
    return sorted(name for name in set(base) | set(eco)
                  if name not in base or name not in eco or normal(base[name]) != normal(eco[name]))


# nets: connections, other attributes and wiring, each order-free
def read_net(statement, path):
    words = TOKEN.findall(statement)
    name = words[1]
    index = 2
    connections = []
    while index < len(words) - 1 and words[index] != "+":
        end = words.index(")", index)
        connections.append(" ".join(words[index:end + 1]))
        index = end + 1
    attributes = []
    wiring = Counter()
    while index < len(words) - 1:
        end = index + 2
        while end < len(words) - 1 and words[end] != "+":
            end += 1
        if words[index + 1] in WIRE_STATUS:
            wiring.update(wire_elements(words[index + 1], words[index + 2:end], name, path))
        else:
            attributes.append(" ".join(words[index + 1:end]))
        index = end
    return Counter(connections), sorted(attributes), wiring


def wire_elements(status, words, net, path):
    """Segments, vias and rectangles with absolute coordinates, as hashable tuples."""
    elements = []
    index = 0
    while index < len(words):
        if words[index] == "NEW":
            index += 1
        layer = words[index]
        index += 1
        rule = []
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            step = 1 if words[index] == "TAPER" else 2
            rule.extend(words[index:index + step])
            index += step
        rule = " ".join(rule)
        point = None
        mask = ""
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word in ("(", "VIRTUAL"):
                start = index if word == "(" else index + 1
                end = words.index(")", start)
                values = words[start + 1:end]
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    raise CompareError(f"{path}: net {net}: cannot read point {' '.join(words[start:end + 1])}")
                new = (int(values[0]) if values[0] != "*" else point[0],
                       int(values[1]) if values[1] != "*" else point[1],
                       values[2] if len(values) == 3 else "")
                if word == "(" and point is not None:
                    ends = sorted([point, new])
                    elements.append(("wire", status, layer, rule, mask, ends[0], ends[1]))
                point = new
                mask = ""
                index = end + 1
            elif word == "RECT":
                if point is None:
                    raise CompareError(f"{path}: net {net}: RECT before any point")
                deltas = [int(value) for value in words[index + 2:index + 6]]
                elements.append(("rect", status, layer, mask, point[0] + deltas[0], point[1] + deltas[1],
                                 point[0] + deltas[2], point[1] + deltas[3]))
                mask = ""
                index += 7
            else:
                if point is None:
                    raise CompareError(f"{path}: net {net}: via {word} before any point")
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                elements.append(("via", status, word, orient, mask, point[0], point[1]))
                mask = ""
                index += 1
    return elements


def layer_totals(elements):
    """Wire length by layer in DEF units, and count by via."""
    totals = Counter()
    for element, count in elements.items():
        if element[0] == "wire":
            start, end = element[5], element[6]
            totals[f"wire {element[2]}"] += count * (abs(end[0] - start[0]) + abs(end[1] - start[1]))
        elif element[0] == "via":
            totals[f"via {element[2]}"] += count
        else:
            totals[f"rect {element[2]}"] += count
    return totals


def compare_nets(base, eco, base_path, eco_path):
    found = {"added": [], "removed": [], "connections": [], "attributes": [], "wiring": []}
    before = Counter()
    after = Counter()
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            found["removed"].append(name)
            before.update(layer_totals(read_net(base[name], base_path)[2]))
            continue
        if name not in base:
            found["added"].append(name)
            after.update(layer_totals(read_net(eco[name], eco_path)[2]))
            continue
        if base[name] == eco[name] or normal(base[name]) == normal(eco[name]):
            continue
        old, new = read_net(base[name], base_path), read_net(eco[name], eco_path)
        if old[0] != new[0]:
            found["connections"].append(name)
        if old[1] != new[1]:
            found["attributes"].append(name)
        if old[2] != new[2]:
            found["wiring"].append(name)
            before.update(layer_totals(old[2]))
            after.update(layer_totals(new[2]))
    return found, before, after


def read_allowed(path):
    try:
        return {line.strip() for line in open(path) if line.strip()}
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def compare(base_path, eco_path, allowed_path, report_path):
    allowed = read_allowed(allowed_path)
    base = Def(base_path)
    eco = Def(eco_path)
    failures = []
    lines = [f"base {base_path}", f"ECO  {eco_path}", f"allowed nets: {len(allowed)} from {allowed_path}", ""]

    lines.append(f"{'section':<12} {'base sha256':<17} {'ECO sha256':<17} {'bytes':<9} statements differing")
    differing = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        old, new = base.sections[name], eco.sections[name]
        if name == "COMPONENTS":
            components = compare_components(old["items"], new["items"])
            differing[name] = sum(len(names) for names in components.values())
        else:
            differing[name] = len(compare_statements(old["items"], new["items"]))
        same = "equal" if old["raw"] == new["raw"] else "differ"
        lines.append(f"{name:<12} {digest(old['raw']):<17} {digest(new['raw']):<17} {same:<9} {differing[name]}")
    rest_same = base.rest == eco.rest
    lines.append(f"{'other':<12} {digest(''.join(base.rest)):<17} {digest(''.join(eco.rest)):<17} "
                 f"{'equal' if rest_same else 'differ':<9}")
    lines.append("")

    for kind, names in components.items():
        for name in names:
            failures.append(f"component {kind}: {name}")
    for name in ("PINS", "SPECIALNETS"):
        for item in compare_statements(base.sections[name]["items"], eco.sections[name]["items"]):
            failures.append(f"{name} statement differs: {item}")
    if not rest_same:
        failures.append("the DEF differs outside COMPONENTS, PINS, SPECIALNETS and NETS")

    nets, before, after = compare_nets(base.sections["NETS"]["items"], eco.sections["NETS"]["items"],
                                       base_path, eco_path)
    changed = sorted(set().union(*nets.values()))
    lines.append(f"nets in base {len(base.sections['NETS']['items'])}, in ECO {len(eco.sections['NETS']['items'])}")
    for kind, names in nets.items():
        lines.append(f"nets with {kind} changed: {len(names)}" if kind not in ("added", "removed")
                     else f"nets {kind}: {len(names)}")
    lines.append(f"changed nets: {len(changed)}, outside the allowed list: "
                 f"{len([name for name in changed if name not in allowed])}")
    lines.append("")
    lines.append(f"{'net':<40} {'change':<30} allowed")
    for name in changed:
        kinds = ",".join(kind for kind, names in nets.items() if name in names)
        lines.append(f"{name:<40} {kinds:<30} {'yes' if name in allowed else 'NO'}")
        if name not in allowed:
            failures.append(f"net {name} changed ({kinds}) and is not in the allowed list")
    lines.append("")

    units = base.units
    lines.append("layers of the changed nets: wire length (um) by layer, vias and RECT patches by count")
    lines.append(f"{'layer':<24} {'before':>12} {'after':>12}")
    for key in sorted(set(before) | set(after)):
        if key.startswith("wire"):
            old, new = f"{before[key] / units:.3f}", f"{after[key] / units:.3f}"
        else:
            old, new = str(before[key]), str(after[key])
        lines.append(f"{key:<24} {old:>12} {new:>12}{'' if before[key] == after[key] else '  changed'}")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")

    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more, see {report_path}")
    print(f"{len(changed)} nets changed, {len(failures)} failures; report {report_path}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Compares two DEFs of one design: cells, pins and special nets "
                                     "must be equal, and only allowed nets may change.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--allowed", required=True, help="file of net names, one a line, as the DEF spells them")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        passed = compare(args.base_def, args.eco_def, args.allowed, args.report)
    except CompareError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except (ValueError, IndexError) as error:
        print(f"FAIL cannot read a statement: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
