#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
WIRE_STATUS = {"ROUTED": "ROUTED", "FIXED": "FIXED", "COVER": "COVER", "NOSHIELD": "ROUTED"}
SPECIAL_OPTIONS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY")
LEF_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "IRDROP", "NOISETABLE", "CORRECTIONTABLE")


class DefError(Exception):
    pass


# tech LEF: layer types and default widths, via layers, rules
def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    return [word for word in LEF_TOKEN.findall(text) if not word.startswith("#")]


def lef_statement(words, index):
    end = index
    while words[end] != ";":
        end += 1
    return words[index:end], end + 1


def lef_block_end(words, index, name, path):
    """Index after END name, with the statements in between."""
    statements = []
    while index < len(words):
        if words[index] == "END" and index + 1 < len(words) and words[index + 1] == name:
            return statements, index + 2
        statement, index = lef_statement(words, index)
        statements.append(statement)
    raise DefError(f"{path}: no END {name}")


def read_tech_lef(path, units):
    tech = {"types": {}, "widths": {}, "extensions": set(), "vias": {}, "rules": {}}
    words = lef_tokens(path)
    index = 0
    try:
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                name = words[index + 1]
                statements, index = lef_block_end(words, index + 2, name, path)
                for statement in statements:
                    if statement[:1] == ["TYPE"]:
                        tech["types"][name] = statement[1]
                    elif len(statement) == 2 and statement[0] == "WIDTH" and name not in tech["widths"]:
                        tech["widths"][name] = to_dbu(statement[1], units, path)
                    elif statement[:1] == ["WIREEXTENSION"]:
                        tech["extensions"].add(name)
            elif word == "VIA":
                name = words[index + 1]
                index += 2
                while words[index] in ("DEFAULT", "Default", "GENERATED"):
                    index += 1
                statements, index = lef_block_end(words, index, name, path)
                layers = [statement[1] for statement in statements if statement[:1] == ["LAYER"]]
                for statement in statements:
                    if statement[:1] == ["LAYERS"]:
                        layers = statement[1:4]
                tech["vias"][name] = layers
            elif word == "NONDEFAULTRULE":
                index = read_lef_rule(words, index + 1, path, tech, units)
            elif word in ("VIARULE", "SITE", "MACRO") or word in LEF_BLOCKS:
                name = words[index + 1] if word in ("VIARULE", "SITE", "MACRO") else word
                _, index = lef_block_end(words, index + 1, name, path)
            elif word == "END" and words[index + 1: index + 2] == ["LIBRARY"]:
                break
            else:
                _, index = lef_statement(words, index)
    except IndexError:
        raise DefError(f"{path}: the file ends inside a statement")
    if not tech["widths"]:
        raise DefError(f"{path}: no layer widths, is it the technology LEF?")
    return tech


def read_lef_rule(words, index, path, tech, units):
    name = words[index]
    rule = tech["rules"].setdefault(name, {"widths": {}, "extensions": set()})
    index += 1
    while not (words[index] == "END" and words[index + 1] == name):
        if words[index] == "LAYER":
            layer = words[index + 1]
            statements, index = lef_block_end(words, index + 2, layer, path)
            for statement in statements:
                if statement[:1] == ["WIDTH"]:
                    rule["widths"][layer] = to_dbu(statement[1], units, path)
                elif statement[:1] == ["WIREEXTENSION"]:
                    rule["extensions"].add(layer)
        elif words[index] == "VIA":
            via = words[index + 1]
            index += 2
            while words[index] in ("DEFAULT", "Default"):
                index += 1
            statements, index = lef_block_end(words, index, via, path)
            tech["vias"][via] = [statement[1] for statement in statements if statement[:1] == ["LAYER"]]
        else:
            _, index = lef_statement(words, index)
    return index + 2


def to_dbu(word, units, path):
    value = float(word) * units
    if abs(value - round(value)) > 1e-6:
        raise DefError(f"{path}: {word} um is off the DEF grid of 1/{units} um")
    return int(round(value))


# DEF sections
class Design:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units[1])

    def section(self, name, required=True):
        """Offsets of the header line, the body and the END line of a section, or None."""
        head = re.search(rf"^{name} (\d+) ;[^\n]*\n", self.text, re.M)
        if not head:
            if required:
                raise DefError(f"{self.path}: no {name} section")
            return None
        end = re.compile(rf"^END {name}\s*$", re.M).search(self.text, head.end())
        if not end:
            raise DefError(f"{self.path}: no END {name}")
        return {"start": head.start(), "body": head.end(), "end": end.start(), "after": end.end(),
                "count": int(head[1])}

    def spans(self, name, required=True):
        """Start and end offsets in the file of each statement of a section, from the dash to the semicolon."""
        where = self.section(name, required)
        if where is None:
            return []
        found = []
        start = None
        last = where["body"]
        pattern = re.compile(r'"(?:[^"\\]|\\.)*"|(?<!\S)[-;](?!\S)')
        for match in pattern.finditer(self.text, where["body"], where["end"]):
            word = match.group()
            if word == "-" and start is None:
                if self.text[last:match.start()].strip():
                    raise DefError(f"{self.path}: {name}: cannot read {self.text[last:match.start()].strip()[:80]}")
                start = match.start()
            elif word == ";" and start is not None:
                found.append((start, match.end()))
                start = None
                last = match.end()
        if start is not None or self.text[last:where["end"]].strip():
            raise DefError(f"{self.path}: {name} ends inside a statement")
        if len(found) != where["count"]:
            raise DefError(f"{self.path}: {len(found)} statements in {name}, {where['count']} declared")
        return found

    def statements(self, name, required=True):
        return [self.text[start:end] for start, end in self.spans(name, required)]


def statement_name(statement):
    return statement.split(None, 2)[1]


def split_net(statement, path):
    """Name, connection words, options as (keyword, words) and wiring as (status, words)."""
    words = TOKEN.findall(statement)
    if words[0] != "-" or words[-1] != ";":
        raise DefError(f"{path}: cannot read net statement {statement[:80]}")
    name = words[1]
    index = 2
    connections = []
    while index < len(words) - 1 and words[index] != "+":
        if words[index] in ("(", "MUSTJOIN"):
            end = words.index(")", index)
            connections.append(words[index:end + 1])
            index = end + 1
        else:
            raise DefError(f"{path}: net {name}: cannot read {words[index]}")
    options = []
    wiring = []
    while index < len(words) - 1:
        if words[index] != "+":
            raise DefError(f"{path}: net {name}: cannot read {words[index]}")
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) - 1 and words[end] != "+":
            end += 1
        if keyword in WIRE_STATUS:
            wiring.append((keyword, words[index + 2:end]))
        else:
            options.append((keyword, words[index + 2:end]))
        index = end
    return name, connections, options, wiring


def read_def_rules(design):
    rules = {}
    for statement in design.statements("NONDEFAULTRULES", required=False):
        words = TOKEN.findall(statement)
        rule = {"widths": {}, "extensions": set()}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                layer = words[index + 1]
                if words[index + 2] != "WIDTH":
                    raise DefError(f"{design.path}: rule {words[1]}: no WIDTH on {layer}")
                rule["widths"][layer] = int(words[index + 3])
                end = index + 4
                while end < len(words) - 1 and words[end] != "+":
                    if words[end] == "WIREEXT":
                        rule["extensions"].add(layer)
                    end += 1
        rules[words[1]] = rule
    return rules


def read_def_vias(design, tech):
    vias = dict(tech["vias"])
    for statement in design.statements("VIAS", required=False):
        words = TOKEN.findall(statement)
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                if words[index + 1] not in layers:
                    layers.append(words[index + 1])
        vias[words[1]] = layers
    return vias


# regular wiring to special wiring
class Converter:
    def __init__(self, tech, rules, vias, path):
        self.tech = tech
        self.rules = rules
        self.vias = vias
        self.path = path

    def width(self, net, layer, rule):
        if self.tech["types"].get(layer) != "ROUTING":
            raise DefError(f"{self.path}: net {net}: {layer} is no routing layer")
        if rule is None:
            if layer in self.tech["extensions"]:
                raise DefError(f"{self.path}: net {net}: {layer} has a WIREEXTENSION, which is not converted")
            return self.tech["widths"][layer]
        if rule not in self.rules:
            raise DefError(f"{self.path}: net {net}: nondefault rule {rule} is not defined")
        if layer not in self.rules[rule]["widths"]:
            raise DefError(f"{self.path}: net {net}: rule {rule} gives no width on {layer}")
        if layer in self.rules[rule]["extensions"]:
            raise DefError(f"{self.path}: net {net}: rule {rule} has a wire extension on {layer}, which is not converted")
        return self.rules[rule]["widths"][layer]

    def other_layer(self, net, via, layer):
        if via not in self.vias:
            raise DefError(f"{self.path}: net {net}: via {via} is defined neither in the DEF nor in the LEF")
        routing = [name for name in self.vias[via] if self.tech["types"].get(name) == "ROUTING"]
        if len(routing) != 2 or layer not in routing:
            raise DefError(f"{self.path}: net {net}: via {via} does not join {layer} to another routing layer")
        return routing[1] if routing[0] == layer else routing[0]

    def convert(self, net, net_rule, words):
        """Special wiring paths for one routed part, each a wire or a via, as (kind, text)."""
        paths = []
        index = 0
        while index < len(words):
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            index += 1
            rule = net_rule
            if index < len(words) and words[index] == "TAPER":
                rule = None
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                rule = words[index + 1]
                index += 2
            if index < len(words) and words[index] == "STYLE":
                raise DefError(f"{self.path}: net {net}: STYLE wiring is not converted")
            width = self.width(net, layer, rule)
            point = None
            extension = None
            mask = ""
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "MASK":
                    mask = f"MASK {words[index + 1]} "
                    index += 2
                    continue
                if word == "(":
                    x, y, ext, index = self.point(net, words, index, point)
                    ext = width // 2 if ext is None else ext
                    if point is not None:
                        paths.append(("wire", self.segment(net, layer, width, point, extension, (x, y), ext, mask)))
                    point, extension, mask = (x, y), ext, ""
                elif word == "VIRTUAL":
                    x, y, ext, index = self.point(net, words, index + 1, point)
                    point, extension, mask = (x, y), width // 2 if ext is None else ext, ""
                elif word == "RECT":
                    if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise DefError(f"{self.path}: net {net}: cannot read RECT")
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    paths.append(("wire", self.rect(net, layer, point[0] + dx1, point[1] + dy1,
                                                    point[0] + dx2, point[1] + dy2, mask)))
                    mask = ""
                    index += 7
                else:
                    if point is None:
                        raise DefError(f"{self.path}: net {net}: via {word} before any point")
                    if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if words[index + 1] != "N":
                            raise DefError(f"{self.path}: net {net}: rotated via {word} {words[index + 1]} is not converted")
                        index += 1
                    paths.append(("via", f"{layer} 0 ( {point[0]} {point[1]} ) {mask}{word}"))
                    layer = self.other_layer(net, word, layer)
                    width = self.width(net, layer, rule)
                    extension = width // 2
                    mask = ""
                    index += 1
        return paths

    def point(self, net, words, index, previous):
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise DefError(f"{self.path}: net {net}: cannot read point {' '.join(words[index:end + 1])}")
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise DefError(f"{self.path}: net {net}: * without a previous point")
                coordinates.append(previous[axis])
            else:
                coordinates.append(int(value))
        ext = int(values[2]) if len(values) == 3 else None
        return coordinates[0], coordinates[1], ext, end + 1

    def segment(self, net, layer, width, start, start_ext, end, end_ext, mask):
        if width % 2:
            raise DefError(f"{self.path}: net {net}: odd width {width} on {layer} cannot be held exactly")
        if start == end:
            if start_ext != width // 2 or end_ext != width // 2:
                raise DefError(f"{self.path}: net {net}: zero-length segment with its own extension at {start}")
            half = width // 2
            return self.rect(net, layer, start[0] - half, start[1] - half, start[0] + half, start[1] + half, mask)
        if start[0] != end[0] and start[1] != end[1]:
            raise DefError(f"{self.path}: net {net}: diagonal segment {start} {end}")
        return f"{layer} {width} ( {start[0]} {start[1]} {start_ext} ) {mask}( {end[0]} {end[1]} {end_ext} )"

    def rect(self, net, layer, x1, y1, x2, y2, mask):
        # A rectangle is held as a path with flush ends, along whichever side halves exactly.
        x1, x2 = sorted((x1, x2))
        y1, y2 = sorted((y1, y2))
        if x1 == x2 or y1 == y2:
            raise DefError(f"{self.path}: net {net}: empty rectangle on {layer}")
        if (y2 - y1) % 2 == 0:
            middle = (y1 + y2) // 2
            return f"{layer} {y2 - y1} ( {x1} {middle} 0 ) {mask}( {x2} {middle} 0 )"
        if (x2 - x1) % 2 == 0:
            middle = (x1 + x2) // 2
            return f"{layer} {x2 - x1} ( {middle} {y1} 0 ) {mask}( {middle} {y2} 0 )"
        raise DefError(f"{self.path}: net {net}: rectangle {x1} {y1} {x2} {y2} on {layer} has no even side")


def special_statement(name, connections, options, parts):
    for words in connections:
        if words[0] == "MUSTJOIN":
            raise DefError(f"net {name}: MUSTJOIN connections cannot be held as a special net")
    lines = [f"    - {name} " + " ".join(" ".join(words) for words in connections)]
    for keyword, words in options:
        if keyword not in SPECIAL_OPTIONS:
            raise DefError(f"net {name}: + {keyword} cannot be held as a special net")
        lines[0] += f" + {keyword}" + "".join(f" {word}" for word in words)
    for status, paths in parts:
        for number, (_, path) in enumerate(paths):
            lines.append(f"      + {status} {path}" if number == 0 else f"      NEW {path}")
    return "\n".join(lines) + " ;\n"


def regular_statement(name, connections, options):
    text = f"    - {name} " + " ".join(" ".join(words) for words in connections)
    for keyword, words in options:
        text += f" + {keyword}" + "".join(f" {word}" for word in words)
    return text + " ;\n"


def read_touched(path):
    try:
        names = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise DefError(f"{path}: names listed twice: {' '.join(repeated)}")
    return set(names)


def hold(mapped_path, touched_path, scratch_path, lef_path):
    design = Design(mapped_path)
    tech = read_tech_lef(lef_path, design.units)
    converter = Converter(tech, read_def_rules(design), read_def_vias(design, tech), mapped_path)
    touched = read_touched(touched_path)

    special = design.section("SPECIALNETS", required=False)
    special_names = {statement_name(statement) for statement in design.statements("SPECIALNETS", required=False)}
    nets = design.section("NETS")
    regular = []
    held = []
    found = set()
    counts = {"wire": 0, "via": 0, "stripped": 0}
    for statement in design.statements("NETS"):
        name, connections, options, wiring = split_net(statement, mapped_path)
        if name in special_names:
            raise DefError(f"{mapped_path}: {name} is both a special and a regular net")
        if name in touched:
            found.add(name)
            counts["stripped"] += bool(wiring)
            regular.append(regular_statement(name, connections, options))
            continue
        if not wiring:
            if len(connections) > 1:
                raise DefError(f"{mapped_path}: net {name} is not in the touched list, has {len(connections)} "
                               "connections and no wiring, so the router would route it")
            regular.append(f"    {statement}\n")
            continue
        rule = None
        for keyword, words in options:
            if keyword == "NONDEFAULTRULE":
                rule = words[0]
        parts = []
        for status, words in wiring:
            paths = converter.convert(name, rule, words)
            for kind, _ in paths:
                counts[kind] += 1
            parts.append((WIRE_STATUS[status], paths))
        kept = [(keyword, words) for keyword, words in options if keyword != "NONDEFAULTRULE"]
        held.append(special_statement(name, connections, kept, parts))
    missing = sorted(touched - found)
    if missing:
        raise DefError(f"{mapped_path}: touched nets not found among the regular nets: {' '.join(missing[:10])}")

    text = design.text
    with open(scratch_path, "w") as out:
        if special:
            out.write(text[:special["start"]])
            out.write(f"SPECIALNETS {special['count'] + len(held)} ;\n")
            out.write(text[special["body"]:special["end"]])
            out.writelines(held)
            out.write(text[special["end"]:nets["start"]])
        else:
            out.write(text[:nets["start"]])
            out.write(f"SPECIALNETS {len(held)} ;\n")
            out.writelines(held)
            out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(regular)} ;\n")
        out.writelines(regular)
        out.write(text[nets["end"]:])
    print(f"held {len(held)} nets as special nets: {counts['wire']} wire shapes, {counts['via']} vias")
    print(f"left {len(regular)} regular nets: {len(found)} touched ({counts['stripped']} had wiring), "
          f"{len(regular) - len(found)} with one connection and no wiring")


def main():
    parser = argparse.ArgumentParser(description="Scratch DEF for the ECO route: every routed net outside the "
                                     "touched list becomes a special net with the same shapes.")
    parser.add_argument("mapped_def")
    parser.add_argument("touched_list")
    parser.add_argument("scratch_def")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' default widths")
    args = parser.parse_args()
    try:
        hold(args.mapped_def, args.touched_list, args.scratch_def, args.tech_lef)
    except DefError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except (ValueError, IndexError) as error:
        print(f"FAIL cannot read a statement: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
