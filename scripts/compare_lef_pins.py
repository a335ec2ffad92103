#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def number(path, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}: {word} is no number")


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: the file ends inside the macro")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def geometry(reader, layer, words):
    """A shape as layer, kind and its points, with rectangles held by their lower left and upper right corners."""
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if values[:1] == ["ITERATE"]:
        raise LefError(f"{reader.path}: ITERATE shapes are not read")
    if kind == "VIA":
        if len(values) != 3:
            raise LefError(f"{reader.path}: cannot read VIA {' '.join(values)}")
        return (values[2], kind, tuple(number(reader.path, value) for value in values[:2]))
    points = [number(reader.path, value) for value in values]
    if kind == "RECT":
        if len(points) != 4:
            raise LefError(f"{reader.path}: RECT with {len(points)} numbers")
        x0, y0, x1, y1 = points
        points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
    elif len(points) < 6 or len(points) % 2:
        raise LefError(f"{reader.path}: POLYGON with {len(points)} numbers")
    return (layer, kind, tuple(points))


def read_port(reader):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = [word] + reader.statement()
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON", "VIA"):
            if layer is None and word != "VIA":
                raise LefError(f"{reader.path}: {word} before any LAYER")
            shapes.append(geometry(reader, layer, words))
        elif word not in ("CLASS", "WIDTH"):
            raise LefError(f"{reader.path}: unexpected {word} in a PORT")


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"{reader.path}: pin {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader))
            continue
        words = reader.statement()
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words)


def read_macro(path, top):
    reader = Reader(path)
    while reader.index < len(reader.words):
        if reader.next() == "MACRO" and reader.next() == top:
            break
    else:
        raise LefError(f"{path}: no MACRO {top}")
    macro = {"SIZE": None, "ORIGIN": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() == top:
                break
            raise LefError(f"{path}: unexpected END in MACRO {top}")
        if word == "PIN":
            name = reader.next()
            if name in macro["pins"]:
                raise LefError(f"{path}: pin {name} is defined twice")
            macro["pins"][name] = read_pin(reader, name)
        elif word in ("OBS", "DENSITY"):
            while reader.next() != "END":
                pass
        else:
            words = reader.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{path}: cannot read SIZE {' '.join(words)}")
                macro["SIZE"] = (number(path, words[0]), number(path, words[2]))
            elif word == "ORIGIN":
                macro["ORIGIN"] = tuple(number(path, value) for value in words)
    if macro["SIZE"] is None:
        raise LefError(f"{path}: MACRO {top} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {top} has no pins")
    return macro


def text(shape):
    layer, kind, points = shape
    return f"{kind} {' '.join(str(point) for point in points)}"


def compare_shapes(name, reference, new):
    failures = []
    missing = Counter(reference) - Counter(new)
    extra = Counter(new) - Counter(reference)
    if not missing and not extra:
        return failures

    # same geometry on another layer
    for shape in list(missing.elements()):
        for other in list(extra.elements()):
            if other[1:] == shape[1:] and other[0] != shape[0] and missing[shape] and extra[other]:
                failures.append(f"pin {name} {text(shape)} is on {other[0]}, reference on {shape[0]}")
                missing[shape] -= 1
                extra[other] -= 1
                break

    # one shape replaced by one other on the same layer
    for layer in sorted({shape[0] for shape in missing.elements()}):
        gone = [shape for shape in missing.elements() if shape[0] == layer]
        added = [shape for shape in extra.elements() if shape[0] == layer]
        if len(gone) == 1 and len(added) == 1:
            failures.append(f"pin {name} shape moved or resized on {layer}: reference {text(gone[0])}, now {text(added[0])}")
            missing[gone[0]] -= 1
            extra[added[0]] -= 1

    for shape in sorted((+missing).elements(), key=str):
        failures.append(f"pin {name} shape missing on {shape[0]}: {text(shape)}")
    for shape in sorted((+extra).elements(), key=str):
        failures.append(f"pin {name} extra shape on {shape[0]}: {text(shape)}")
    return failures


def compare(reference, new):
    failures = []
    if reference["SIZE"] != new["SIZE"]:
        failures.append("SIZE %s BY %s, reference %s BY %s" % (new["SIZE"] + reference["SIZE"]))
    if reference["ORIGIN"] != new["ORIGIN"]:
        failures.append(f"ORIGIN {' '.join(map(str, new['ORIGIN']))}, reference {' '.join(map(str, reference['ORIGIN']))}")
    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        failures.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name} extra")
    for name in sorted(set(reference["pins"]) & set(new["pins"])):
        old, pin = reference["pins"][name], new["pins"][name]
        for key in ("DIRECTION", "USE"):
            if old[key] != pin[key]:
                failures.append(f"pin {name} {key} {pin[key]}, reference {old[key]}")
        if len(old["ports"]) != len(pin["ports"]):
            failures.append(f"pin {name} has {len(pin['ports'])} PORTs, reference {len(old['ports'])}")
        failures += compare_shapes(name, [shape for port in old["ports"] for shape in port],
                                   [shape for port in pin["ports"] for shape in port])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and SIZE of a macro in two LEF files.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="borkum_rtx")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference, args.macro)
        new = read_macro(args.lef, args.macro)
    except LefError as error:
        print(f"FAIL {error}")
        return 1

    failures = compare(reference, new)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"differences of {args.lef} from {args.reference}: {len(failures)}")
        return 1
    print(f"PASS {len(new['pins'])} pins of {args.macro} and SIZE {new['SIZE'][0]} BY {new['SIZE'][1]} "
          f"equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
