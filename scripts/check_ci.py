#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def setup_warnings(path):
    """{kind: [names]} from the timer's check of the constraints."""
    found = {}
    kind = None
    for line in path.read_text().splitlines():
        match = re.match(r"Warning: There (?:is|are) \d+ (.*?)\.?$", line)
        if match:
            kind = match[1]
            found.setdefault(kind, [])
        elif line.startswith("  ") and kind:
            found[kind].append(line.strip())
        elif line.strip():
            kind = None
            found.setdefault("other", []).append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser(description="holds the checks of a landing to their reports and logs")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    reports = Path(args.reports)
    faults = []
    sources = {}
    for mode in args.modes:
        lines = (reports / f"ci_{mode}.rpt").read_text().splitlines()
        sources[mode] = {line.split()[1] for line in lines if line.startswith("clock_source ")}
    clock_ports = set().union(*sources.values())

    for mode in args.modes:
        lines = (reports / f"ci_{mode}.rpt").read_text().splitlines()
        if not any(line.startswith("supply ") for line in lines):
            faults.append(f"{mode}: the report is cut short")
        unstitched = {line.split()[1] for line in lines if line.startswith("unstitched ")}
        for line in lines:
            words = line.split()
            if words[0] == "exception" and words[-1] == "0":
                faults.append(f"{mode}: {words[1]} at {words[2]} matches no path")
            elif words[0] == "macro" and words[2:] != ["ok"]:
                faults.append(f"{mode}: macro {words[1]}: {' '.join(words[2:])}")
            elif words[0] in ("supply", "supply_pin") and words[2:] != ["connected"]:
                faults.append(f"{mode}: {line}")
            elif words[0] not in ("clock_source", "unstitched", "exception", "macro", "supply", "supply_pin"):
                faults.append(f"{mode}: unread line: {line}")

        # a clock port of another mode, stopped here by case analysis, needs no delay
        for kind, names in setup_warnings(reports / f"ci_{mode}_setup.rpt").items():
            if kind.startswith("unconstrained endpoint"):
                names = [name for name in names if name not in unstitched]
            elif kind.startswith("input port"):
                names = [name for name in names if name not in clock_ports - sources[mode]]
            if names:
                shown = " ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
                faults.append(f"{mode}: {len(names)} {kind}: {shown}")

        # the constraints must find every object they name
        log = (Path(args.logs) / f"ci_{mode}.log").read_text()
        for line in log.splitlines():
            if re.search(r"\[(WARNING|ERROR) STA-|not found|matches nothing|Error:", line):
                faults.append(f"{mode}: {line.strip()}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"ci checks: {len(faults)} faults in modes {' '.join(args.modes)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
