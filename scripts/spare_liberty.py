#!/usr/bin/env python3
"""Write a Liberty file that holds only the masters of the spare mix's gates, so that a cone mapped
with it uses nothing but spare kinds."""
import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text):
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.start():end + 1]
                    break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mix", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    wanted = set()
    for line in open(args.mix):
        if line.startswith("#") or not line.strip():
            continue
        kind, master = line.split("\t")[:2]
        if kind not in ("DFF", "TIE"):
            wanted.add(master)

    header = None
    cells = {}
    for path in args.libraries:
        text = read(path)
        start = re.search(r"\n\s*cell\s*\(", text)
        if start is None:
            sys.exit(f"FAIL {path}: no cell")
        if header is None:
            header = text[:start.start()]
        for name, body in groups(text):
            if name in wanted:
                cells[name] = body
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"FAIL no Liberty cell for {', '.join(missing)}")
    with open(args.output, "w") as out:
        out.write(header + "\n".join(cells[name] for name in sorted(cells)) + "\n}\n")


if __name__ == "__main__":
    main()
