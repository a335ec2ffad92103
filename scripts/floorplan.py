#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SCAN_TWINS = {r"^DFFHQN(x\d)_(ASAP7_75t_\w+)$": r"SDFH\1_\2"}


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
    return sizes, blocks


def cell_usage(path):
    usage = []
    for line in open(path):
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match[3] != "cells":
            usage.append((match[3], int(match[1]), float(match[2])))
    if not usage:
        sys.exit(f"{path}: no cell lines")
    return usage


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description="core and die outline from the synthesized area")
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, help="die height over die width")
    parser.add_argument("--margin", type=float, help="die edge to core edge, um")
    parser.add_argument("--fixed", help="outline to keep, written for an earlier release")
    parser.add_argument("--tolerance", type=float, default=0.01, help="utilization band around --utilization on a fixed outline")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    for name, count, area in cell_usage(args.cells):
        if name in blocks:
            width, height = sizes[name]
            macro_area += count * width * height
            continue
        cell_area += area
        for pattern, twin in SCAN_TWINS.items():
            if re.match(pattern, name):
                twin_width, twin_height = sizes[re.sub(pattern, twin, name)]
                own_width, own_height = sizes[name]
                scan_area += count * (twin_width * twin_height - own_width * own_height)
    if macro_area == 0:
        sys.exit("no macro found in the cell report")

    # scan flops replace the plain ones after the floorplan, so their area counts from the start
    placed = cell_area + scan_area + macro_area
    if args.fixed:
        keep_outline(args, placed, cell_area, scan_area, macro_area)
        return
    if args.aspect is None or args.margin is None:
        sys.exit("--aspect and --margin are needed unless --fixed gives the outline")
    core_area = placed / args.utilization
    margin = snap(args.margin, ROW_HEIGHT)
    # die height = aspect x die width, with the core inset by the margin on every side
    extra = 2 * margin * (args.aspect - 1)
    width = (-extra + math.sqrt(extra ** 2 + 4 * args.aspect * core_area)) / (2 * args.aspect)
    width = snap(width, SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    die_width = round(width + 2 * margin, 4)
    die_height = round(height + 2 * margin, 4)

    with open(args.output, "w") as out:
        out.write(f"# cells {cell_area:.1f} um2, scan twins {scan_area:+.1f} um2, macros {macro_area:.1f} um2\n")
        out.write(f"# utilization {placed / (width * height):.4f}, outline ratio {die_height / die_width:.4f}\n")
        out.write(f"initialize_floorplan -site {args.site} -die_area {{0 0 {die_width} {die_height}}} "
                  f"-core_area {{{margin} {margin} {round(margin + width, 4)} {round(margin + height, 4)}}}\n")


def keep_outline(args, placed, cell_area, scan_area, macro_area):
    lines = [line for line in open(args.fixed) if line.startswith("initialize_floorplan ")]
    if len(lines) != 1:
        sys.exit(f"FAIL {args.fixed}: {len(lines)} initialize_floorplan lines, expected 1")
    match = re.search(r"-core_area \{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", lines[0])
    if not match:
        sys.exit(f"FAIL {args.fixed}: no core area in {lines[0].strip()}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    utilization = placed / ((x1 - x0) * (y1 - y0))
    low = args.utilization - args.tolerance
    high = args.utilization + args.tolerance
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict} starting utilization {utilization:.4f} on the outline of {args.fixed}, "
          f"band {low:.4f} to {high:.4f}")
    if verdict == "FAIL":
        sys.exit(1)
    with open(args.output, "w") as out:
        out.write(f"# cells {cell_area:.1f} um2, scan twins {scan_area:+.1f} um2, macros {macro_area:.1f} um2\n")
        out.write(f"# utilization {utilization:.4f} on the outline of {args.fixed}\n")
        out.write(lines[0])


if __name__ == "__main__":
    main()
