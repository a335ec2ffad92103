#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

# ten steps from dark blue to dark red, readable on white
SCALE = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
         "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]


def read_floorplan(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    die = None
    count = None
    macros = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] * DBU, numbers[1] * DBU, numbers[2] * DBU, numbers[3] * DBU)
            elif line.startswith("COMPONENTS"):
                count = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = pattern.match(line)
                if match and match[2] in sizes:
                    width, height = sizes[match[2]]
                    if match[5] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match[3]) * DBU, int(match[4]) * DBU
                    macros.append((match[1].replace("\\", ""), x, y, x + width, y + height))
    if die is None:
        sys.exit(f"{def_path}: no DIEAREA")
    if not macros:
        sys.exit(f"{def_path}: no macro of {', '.join(sorted(sizes))} is placed")
    return die, macros, count


def short_name(name):
    parts = [part[2:] if part.startswith("u_") else part for part in re.split(r"[./]", name)]
    if parts[-1] == "mem" and len(parts) > 2:
        parts = parts[:-1]
    name = parts[-1]
    if name in ("lo", "hi") and len(parts) > 1:
        name = f"{parts[-2]}_{parts[-1]}"
    return f"upper_{name}" if "g_upper" in parts else name


class Picture:
    """Shapes in microns, drawn by KLayout's viewer; text keeps its size in pixels."""

    def __init__(self, content, legend_chars, width, resolution=0.7):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("map")
        self.styles = {}
        self.width = width
        self.resolution = resolution
        legend = legend_chars * 7.6 / resolution
        if legend > width / 2:
            sys.exit(f"a picture {width} pixels wide has no room for its legend")
        x0, y0, x1, y1 = content
        self.pixel = (x1 - x0) / (width - legend)
        self.legend_x = x1 + 4 * self.pixel
        self.area = (x0, y0, x1 + legend * self.pixel, y1)
        self.line_height = 13.0 / resolution * self.pixel

    def layer(self, fill, frame=None, text=False):
        key = (fill, frame or fill, text)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[key]

    def box(self, x0, y0, x1, y1, fill, frame=None):
        self.top.shapes(self.layer(fill, frame)).insert(db.DBox(x0, y0, x1, y1))

    def line(self, points, color, width):
        self.top.shapes(self.layer(color)).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def outline(self, x0, y0, x1, y1, color, width):
        self.line([(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)], color, width)

    def text(self, x, y, words, color="#000000", anchor="left"):
        label = db.DText(words, x, y)
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[anchor]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.layer(color, color, True)).insert(label)

    def name(self, box, words, color, top=False):
        """A macro's name in its middle or under its top edge, one word a line."""
        x0, y0, x1, y1 = box
        lines = words.split("_")
        middle = y1 - len(lines) * self.line_height if top else (y0 + y1) / 2
        for index, line in enumerate(lines):
            y = middle + ((len(lines) - 1) / 2 - index) * self.line_height
            self.text((x0 + x1) / 2, y, line, color, "centre")

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        # text goes on top
        for (fill, frame, text), layer in sorted(self.styles.items(), key=lambda style: style[0][2]):
            node = lay.LayerPropertiesNode()
            node.source = f"{layer + 1}/0@{index + 1}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if text else 0
            if text:
                node.width = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        x0, y0, x1, y1 = self.area
        height = round(self.width * (y1 - y0) / (x1 - x0))
        view.save_image_with_options(path, self.width, height, 0, 1, self.resolution,
                                     db.DBox(x0, y0, x1, y1), False)


def scale_legend(picture, x, y, steps, labels, title):
    picture.text(x, y, title)
    size = picture.line_height
    for index, color in enumerate(steps):
        top = y - (index + 1.6) * size * 1.2
        picture.box(x, top - size / 2, x + size * 1.6, top + size / 2, color, "#000000")
        picture.text(x + size * 2.2, top, labels[index])
    return y - (len(steps) + 2.5) * size * 1.2


def text_color(fill):
    red, green, blue = (int(fill[index:index + 2], 16) for index in (1, 3, 5))
    return "#000000" if 0.3 * red + 0.59 * green + 0.11 * blue > 128 else "#ffffff"


def tile_panel(picture, offset, tiles, tile, color):
    for (column, row), value in tiles.items():
        x0 = offset + column * tile
        y0 = row * tile
        picture.box(x0, y0, x0 + tile, y0 + tile, color(value))


def write_notes(picture, y, notes):
    for index, note in enumerate(notes):
        picture.text(picture.legend_x, y - index * picture.line_height * 1.15, note)
    # a long table makes the picture taller rather than running off its foot
    bottom = y - (len(notes) - 1) * picture.line_height * 1.15 - picture.line_height
    x0, y0, x1, y1 = picture.area
    if bottom < y0:
        picture.area = (x0, bottom, x1, y1)


def drop_map(arguments):
    die, macros, count = read_floorplan(arguments.def_file, arguments.lef)
    limit_mv = arguments.supply * arguments.limit_pct * 10
    step_mv = limit_mv / len(SCALE)
    gap = 14.0
    width = die[2] - die[0]
    content = (die[0] - 3, die[1] - 3, len(arguments.nets) * (width + gap) - gap + 3, die[3] + 14)
    picture = Picture(content, max(36, len(arguments.title) + 1), arguments.width)

    def color(drop):
        return SCALE[min(int(drop / step_mv), len(SCALE) - 1)]

    macro_lines = []
    for panel, net in enumerate(arguments.nets):
        offset = panel * (width + gap)
        tiles = {}
        cells = {}
        places = {}
        path = f"{arguments.ir}/{net}.voltage.csv"
        try:
            for row in csv.DictReader(open(path)):
                volts = float(row["Voltage"])
                drop = (arguments.supply - volts if volts > arguments.supply / 2 else volts) * 1000
                name = row["Instance"]
                x, y = float(row["X location"]), float(row["Y location"])
                cells[name] = max(cells.get(name, 0.0), drop)
                places[name] = (x, y)
                key = (int(x // arguments.tile), int(y // arguments.tile))
                tiles[key] = max(tiles.get(key, 0.0), drop)
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"{path}: {error}")
        if not cells:
            sys.exit(f"{path}: no terminal voltages")
        worst = max(cells, key=cells.get)

        # the drop figures must be of this layout
        for name, x0, y0, x1, y1 in macros:
            if name not in cells:
                sys.exit(f"{path}: no voltage for macro {name}")
            x, y = places[name]
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                sys.exit(f"{path}: {name} lies at ({x}, {y}), outside its place in {arguments.def_file}")
        if len(cells) != count:
            sys.exit(f"{path}: {len(cells)} instances, {arguments.def_file} has {count}")

        tile_panel(picture, offset, tiles, arguments.tile, color)
        drops = []
        for name, x0, y0, x1, y1 in macros:
            fill = color(cells[name])
            picture.box(offset + x0, y0, offset + x1, y1, fill, "#000000")
            picture.name((offset + x0, y0, offset + x1, y1), short_name(name), text_color(fill))
            drops.append(f"{cells[name]:.1f}")
        macro_lines.append(drops)
        picture.outline(offset + die[0], die[1], offset + die[2], die[3], "#000000", 0.4)
        picture.text(offset + die[0], die[3] + 7, f"{net}: worst {cells[worst]:.1f} mV "
                     f"({cells[worst] / arguments.supply / 10:.2f}%) at {short_name(worst)}")

    labels = [f"{index * step_mv:.1f} to {(index + 1) * step_mv:.1f} mV" for index in range(len(SCALE))]
    labels[-1] = f"over {(len(SCALE) - 1) * step_mv:.1f} mV"
    picture.text(picture.legend_x, die[3] + 7, arguments.title)
    y = scale_legend(picture, picture.legend_x, die[3] - 2, SCALE, labels, "static drop")
    notes = [f"limit {arguments.limit_pct:g}% of {arguments.supply:g} V = {limit_mv:.1f} mV",
             f"tiles of {arguments.tile:g} um: worst cell in the tile",
             "macros: their own terminal",
             "fed over the M9 pins", "",
             "macro drop, mV  " + "  ".join(arguments.nets)]
    notes += [f"  {short_name(macro[0]):<12}" + "".join(f"{line[index]:>6}" for line in macro_lines)
              for index, macro in enumerate(macros)]
    write_notes(picture, y, notes)
    picture.save(arguments.output)


def congestion_map(arguments):
    die, macros, _ = read_floorplan(arguments.def_file, arguments.lef)
    gap = 14.0
    width = die[2] - die[0]
    content = (die[0] - 3, die[1] - 3, len(arguments.maps) * (width + gap) - gap + 3, die[3] + 14)
    picture = Picture(content, max(36, len(arguments.title) + 1), arguments.width)

    def color(usage):
        return SCALE[min(int(usage / 10), len(SCALE) - 1)]

    notes = []
    for panel, (path, label) in enumerate(zip(arguments.maps, arguments.labels)):
        offset = panel * (width + gap)
        sums = {}
        full = 0
        count = 0
        try:
            for row in csv.DictReader(open(path)):
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                usage = float(row["value (%)"])
                key = (int((x0 + x1) / 2 // arguments.tile), int((y0 + y1) / 2 // arguments.tile))
                total, cells = sums.get(key, (0.0, 0))
                sums[key] = (total + usage, cells + 1)
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                if not any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in macros):
                    full += usage >= 100
                    count += 1
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"{path}: {error}")
        if not count:
            sys.exit(f"{path}: no routing cells")
        tiles = {key: total / cells for key, (total, cells) in sums.items()}
        tile_panel(picture, offset, tiles, arguments.tile, color)
        for name, x0, y0, x1, y1 in macros:
            picture.box(offset + x0, y0, offset + x1, y1, "#d0d0d0", "#000000")
            picture.name((offset + x0, y0, offset + x1, y1), short_name(name), "#000000")
        picture.outline(offset + die[0], die[1], offset + die[2], die[3], "#000000", 0.4)
        outside = [usage for (column, row), usage in tiles.items()
                   if not any(x0 <= (column + 0.5) * arguments.tile <= x1 and y0 <= (row + 0.5) * arguments.tile <= y1
                              for _, x0, y0, x1, y1 in macros)]
        picture.text(offset + die[0], die[3] + 7, f"{label}: worst tile off the macros {max(outside):.0f}%")
        notes.append(f"{label}: {full} of {count} cells full")
        notes.append("  off the macros")

    labels = [f"{index * 10} to {(index + 1) * 10}%" for index in range(len(SCALE))]
    labels[-1] = "90% and over"
    picture.text(picture.legend_x, die[3] + 7, arguments.title)
    y = scale_legend(picture, picture.legend_x, die[3] - 2, SCALE, labels, "global-route usage")
    notes = [f"tiles of {arguments.tile:g} um: mean routing cell",
             "usage over capacity of the router's", "global route, obstructions as usage", "",
             "macros grey: blocked below M5", ""] + notes
    write_notes(picture, y, notes)
    picture.save(arguments.output)


def clock_map(arguments):
    die, macros, _ = read_floorplan(arguments.def_file, arguments.lef)
    picture = Picture((die[0] - 3, die[1] - 3, die[2] + 3, die[3] + 3), max(32, len(arguments.title) + 1),
                      arguments.width)
    sinks = []
    cells = []
    try:
        for row in csv.DictReader(open(arguments.tree), delimiter="\t"):
            point = (float(row["x"]), float(row["y"]))
            driver = (float(row["driver_x"]), float(row["driver_y"]))
            if row["kind"] == "sink":
                sinks.append((point, driver, float(row["arrival_ps"])))
            elif row["kind"] in ("cell", "port"):
                cells.append((point, driver, row["kind"]))
            else:
                sys.exit(f"{arguments.tree}: unknown kind {row['kind']}")
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"{arguments.tree}: {error}")
    if not sinks:
        sys.exit(f"{arguments.tree}: no sinks")
    arrivals = [arrival for _, _, arrival in sinks]
    step = max(1, math.ceil((max(arrivals) - min(arrivals)) / len(SCALE)))
    low = math.floor(min(arrivals))

    for name, x0, y0, x1, y1 in macros:
        picture.box(x0, y0, x1, y1, "#e8e8e8", "#808080")
        picture.name((x0, y0, x1, y1), short_name(name), "#404040", True)
    picture.outline(*die, "#000000", 0.4)
    for point, driver, _ in sinks:
        picture.line([driver, point], "#b8b8b8", 0.1)
    for point, driver, kind in cells:
        if kind == "cell":
            picture.line([driver, point], "#303030", 0.3)
    macro_sinks = 0
    for point, _, arrival in sinks:
        fill = SCALE[min(int((arrival - low) // step), len(SCALE) - 1)]
        size = 0.8
        if any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for _, x0, y0, x1, y1 in macros):
            size = 3.0
            macro_sinks += 1
        picture.box(point[0] - size / 2, point[1] - size / 2, point[0] + size / 2, point[1] + size / 2,
                    fill, "#000000" if size > 1 else None)
    for point, _, kind in cells:
        size = 1.2 if kind == "cell" else 3.0
        picture.box(point[0] - size / 2, point[1] - size / 2, point[0] + size / 2, point[1] + size / 2, "#000000")

    labels = [f"{low + index * step:.0f} to {low + (index + 1) * step:.0f} ps" for index in range(len(SCALE))]
    labels[-1] = f"over {low + (len(SCALE) - 1) * step:.0f} ps"
    picture.text(picture.legend_x, die[3] - 2, arguments.title)
    y = scale_legend(picture, picture.legend_x, die[3] - 2 - 2 * picture.line_height, SCALE, labels,
                     "clk_core insertion delay")
    tree_cells = sum(1 for _, _, kind in cells if kind == "cell")
    notes = [f"{len(sinks)} sinks, {macro_sinks} of them macro",
             "pins (large squares, drawn",
             "at the macro centre)",
             f"{tree_cells} tree cells (black)",
             f"arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps",
             "SS, no derate, extracted wires",
             "lines join each load to its driver"]
    write_notes(picture, y, notes)
    picture.save(arguments.output)


def spare_map(arguments):
    die, macros, _ = read_floorplan(arguments.def_file, arguments.lef)
    picture = Picture((die[0] - 3, die[1] - 3, die[2] + 3, die[3] + 3), max(32, len(arguments.title) + 1),
                      arguments.width)
    colors = {"clk_core": "#2060c0", "clk_hif": "#e08000", "clk_ring": "#109040"}
    groups = {}
    used = []
    try:
        lines = [line for line in open(arguments.spares) if not line.startswith("#")]
        for row in csv.DictReader(lines, delimiter="\t"):
            group = row["instance"].split("_")[1]
            x, y = float(row["x_um"]), float(row["y_um"])
            entry = groups.setdefault(group, {"points": [], "clock": "-"})
            entry["points"].append((x, y))
            if row["clock"] != "-":
                entry["clock"] = row["clock"]
            if row["state"] == "used":
                used.append((x, y))
    except (OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"{arguments.spares}: {error}")
    if not groups:
        sys.exit(f"{arguments.spares}: no spare cell")
    unknown = sorted({entry["clock"] for entry in groups.values()} - set(colors))
    if unknown:
        sys.exit(f"{arguments.spares}: groups with no flop clock or an unknown one: {unknown}")

    for name, x0, y0, x1, y1 in macros:
        picture.box(x0, y0, x1, y1, "#e8e8e8", "#808080")
        picture.name((x0, y0, x1, y1), short_name(name), "#404040", True)
    picture.outline(*die, "#000000", 0.4)
    for entry in groups.values():
        xs = [x for x, _ in entry["points"]]
        ys = [y for _, y in entry["points"]]
        picture.box(min(xs) - 0.6, min(ys) - 0.6, max(xs) + 1.2, max(ys) + 1.2, colors[entry["clock"]], "#000000")
    for x, y in used:
        picture.box(x - 1.0, y - 1.0, x + 1.5, y + 1.5, "#e02020", "#000000")

    picture.text(picture.legend_x, die[3] - 2, arguments.title)
    y = die[3] - 2 - 2 * picture.line_height
    for clock, color in colors.items():
        count = sum(1 for entry in groups.values() if entry["clock"] == clock)
        picture.box(picture.legend_x, y - 1.5, picture.legend_x + 3, y + 1.5, color, "#000000")
        picture.text(picture.legend_x + 5, y, f"group, flops on {clock} ({count})")
        y -= 1.5 * picture.line_height
    picture.box(picture.legend_x, y - 1.5, picture.legend_x + 3, y + 1.5, "#e02020", "#000000")
    picture.text(picture.legend_x + 5, y, f"spare cell used by the ECO ({len(used)})")
    y -= 1.5 * picture.line_height
    write_notes(picture, y, [f"{len(groups)} spare groups", "each box spans the cells of a group"])
    picture.save(arguments.output)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop")
    drop.add_argument("--ir", required=True, help="folder with NET.voltage.csv")
    drop.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    drop.add_argument("--supply", type=float, required=True)
    drop.add_argument("--limit-pct", type=float, required=True)
    drop.add_argument("--tile", type=float, default=2.0)
    congestion = commands.add_parser("congestion")
    congestion.add_argument("--maps", nargs="+", required=True, help="heat map dumps, one a panel")
    congestion.add_argument("--labels", nargs="+", required=True)
    congestion.add_argument("--tile", type=float, default=2.5)
    clock = commands.add_parser("clock")
    clock.add_argument("--tree", required=True)
    spares = commands.add_parser("spares")
    spares.add_argument("--spares", required=True, help="spare list of the hand-off")
    for command in (drop, congestion, clock, spares):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
        command.add_argument("--title", required=True)
        command.add_argument("--width", type=int, default=1100)
        command.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "congestion" and len(arguments.maps) != len(arguments.labels):
        sys.exit("give one label for each map")
    {"drop": drop_map, "congestion": congestion_map, "clock": clock_map, "spares": spare_map}[arguments.command](arguments)


if __name__ == "__main__":
    main()
