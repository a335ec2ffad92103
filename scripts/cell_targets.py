#!/usr/bin/env python3
import argparse
import re
import sys

HOLD_SHARE_LIMIT = 8.0
SLVT_SHARE_LIMIT = 25.0
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
OUTLINE_RATIO = 1.5
RATIO_TOLERANCE = 0.01
DIE_AREA_LIMIT = 34600.0

# OpenROAD's hold repair names its buffers hold1, hold2 and so on
HOLD_NAME = re.compile(r"hold\d+")
HOLD_MASTER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
SLVT_MASTER = re.compile(r".*_SL")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and rows and body):
        sys.exit(f"FAIL {path}: no units, die area, rows or components")
    scale = int(units[1])
    components = re.findall(r"^\s*- (\S+) (\S+)", body[2], re.M)
    if len(components) != int(body[1]):
        sys.exit(f"FAIL {path}: {len(components)} components read, {body[1]} declared")
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return scale, (x0, y0, x1, y1), rows, components


def core_box(rows, scale, masters):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in masters.get("site", {}):
            sys.exit(f"FAIL site {site} is in no LEF")
        width, height = masters["site"][site]
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + (int(count_x) - 1) * int(step_x) / scale + width,
                      y + (int(count_y) - 1) * int(step_y) / scale + height))
    return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sites[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sites


def main():
    parser = argparse.ArgumentParser(description="cell, utilization and outline targets of a layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF after hold repair")
    parser.add_argument("--floorplan-def", required=True, help="DEF at the floorplan, with the scan flops")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--die-area-limit", default=str(DIE_AREA_LIMIT),
                        help="die area goal in um2, or none for a level that has no goal yet")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    masters["site"] = read_sites(args.lef)
    failures = []

    def size(master):
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"FAIL master {master} is in no LEF")
        return masters[master]["size"]

    # cells of the layout
    scale, die, rows, components = read_def(args.layout)
    cell_area = 0.0
    cells = 0
    spare_area = 0.0
    spares = 0
    hold_area = 0.0
    holds = 0
    slvt = 0
    for name, master in components:
        width, height = size(master)
        kind = masters[master]["class"]
        if kind == "BLOCK" or kind in PHYSICAL_CLASSES:
            continue
        cells += 1
        cell_area += width * height
        if name.startswith("spare_"):
            spares += 1
            spare_area += width * height
        if SLVT_MASTER.fullmatch(master):
            slvt += 1
        if HOLD_NAME.fullmatch(name):
            if not HOLD_MASTER.fullmatch(master):
                sys.exit(f"FAIL {name} is named as a hold buffer but is a {master}: hold buffers cannot be told apart")
            holds += 1
            hold_area += width * height
    if cells == 0:
        sys.exit(f"FAIL {args.layout}: no standard cell")
    if holds == 0:
        sys.exit(f"FAIL {args.layout}: no hold buffer found, so hold repair has not run or names its buffers otherwise")
    hold_share = 100.0 * hold_area / cell_area
    slvt_share = 100.0 * slvt / cells

    # outline of the layout
    ratio = (die[3] - die[1]) / (die[2] - die[0])

    # utilization at the floorplan: cells and macros over the core, taps and fillers aside
    scale, _, rows, components = read_def(args.floorplan_def)
    core = core_box(rows, scale, masters)
    used = 0.0
    for name, master in components:
        width, height = size(master)
        if masters[master]["class"] not in PHYSICAL_CLASSES:
            used += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    bare = 100.0 * used / core_area
    utilization = 100.0 * (used + spare_area) / core_area
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    def judge(failed, text):
        if failed:
            failures.append(text)
            return "FAIL"
        return "pass"

    print(f"{'target':<36} {'value':>9} {'limit':>13}  result")
    print(f"{'hold buffers, % of cell area':<36} {hold_share:>9.2f} {'< 8':>13}  "
          + judge(hold_share >= HOLD_SHARE_LIMIT, f"hold buffers take {hold_share:.2f}% of the cell area ({holds} cells)"))
    print(f"{'SLVT cells, % of cells':<36} {slvt_share:>9.2f} {'<= 25':>13}  "
          + judge(slvt_share > SLVT_SHARE_LIMIT, f"SLVT cells are {slvt_share:.2f}% of the cells ({slvt} of {cells})"))
    print(f"{'utilization at the floorplan, %':<36} {utilization:>9.2f} {'53 +- 1':>13}  "
          + judge(abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE, f"utilization at the floorplan is {utilization:.2f}%"))
    print(f"{'  the same without spares, %':<36} {bare:>9.2f} {'':>13}  ")
    if args.die_area_limit == "none":
        print(f"{'die area, um2':<36} {die_area:>9.1f} {'no goal':>13}  ")
    else:
        limit = float(args.die_area_limit)
        print(f"{'die area, um2':<36} {die_area:>9.1f} {'<= ' + f'{limit:g}':>13}  "
              + judge(die_area > limit, f"die area is {die_area:.1f} um2"))
    print(f"{'outline height / width':<36} {ratio:>9.4f} {'1.5 +- 1%':>13}  "
          + judge(abs(ratio / OUTLINE_RATIO - 1) > RATIO_TOLERANCE, f"outline ratio is {ratio:.4f}"))
    print(f"spare cells {spares} ({spare_area:.1f} um2), counted in the utilization and the cells")
    print(f"cells {cells}, cell area {cell_area:.1f} um2, hold buffers {holds} ({hold_area:.1f} um2), "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    print(f"FIGURE hold_buffer_area_pct {hold_share:.2f}")
    print(f"FIGURE slvt_cell_pct {slvt_share:.2f}")
    print(f"FIGURE start_utilization_pct {utilization:.2f}")
    print(f"FIGURE start_utilization_without_spares_pct {bare:.2f}")
    print(f"FIGURE die_area_um2 {die_area:.1f}")
    print(f"FIGURE outline_ratio {ratio:.4f}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
