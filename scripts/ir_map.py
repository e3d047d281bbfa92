#!/usr/bin/env python3
"""IR drop maps of a sign-off run."""

import argparse
import csv
import json
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")

# colour scale from no drop (dark blue) to the top of the scale (red)
STOPS = [(0.0, (20, 30, 90)), (0.35, (30, 130, 200)), (0.6, (80, 190, 90)),
         (0.8, (240, 200, 40)), (1.0, (220, 40, 30))]
OVER = (255, 255, 255)
EMPTY = (150, 150, 150)

# names that the outlines take in the labels
SHORT_NAMES = [(r"g_way\\?\[(\d+)\\?\]", "s{}"), (r"g_bank\\?\[(\d+)\\?\]", "b{}"),
               (r"^(u_pipe\d+)$", "{}")]


def fail(message):
    sys.exit(f"ir_map: FAIL {message}")


def colours(shares):
    rgb = numpy.zeros(shares.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = numpy.interp(shares, [stop for stop, _ in STOPS],
                                         [colour[channel] for _, colour in STOPS])
    rgb[shares > 1.0] = OVER
    return rgb.astype(numpy.uint8)


def read_supply(run):
    path = os.path.join(run, "ir", "VDD.log")
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as log:
        found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read())
    if not found:
        fail(f"no supply voltage in {path}")
    return float(found.group(1))


def read_rail(run, rail, supply):
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    if not os.path.exists(path):
        fail(f"missing {path}")
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if rail == "VSS" else supply - volts)
    if not names:
        fail(f"no pins in {path}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters, sizes, module):
    """Die box, placed macros of the given masters and the cells of one module."""
    die = None
    units = 1000.0
    macros = []
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = component.match(line)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                x = float(x) / units
                y = float(y) / units
                if master in masters:
                    if master not in sizes:
                        fail(f"no LEF size for {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, master, orient, (x, y, x + width, y + height)))
                elif module and name.startswith(module + "."):
                    cells.append((x, y))
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, macros, cells


def core_box(cells):
    """Box that holds the middle 90% of the cells on each axis."""
    xs = numpy.array([x for x, _ in cells])
    ys = numpy.array([y for _, y in cells])
    return (float(numpy.percentile(xs, 5)), float(numpy.percentile(ys, 5)),
            float(numpy.percentile(xs, 95)), float(numpy.percentile(ys, 95)))


def short_name(name):
    for pattern, label in SHORT_NAMES:
        found = re.search(pattern, name)
        if found:
            return label.format(found.group(1))
    return name


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def place_of(x, y, regions):
    """The smallest region that holds the point, or else the nearest one."""
    inside = [(abs((box[2] - box[0]) * (box[3] - box[1])), label) for label, box in regions
              if distance(x, y, box) == 0.0]
    if inside:
        return "over " + min(inside)[1]
    if not regions:
        return "no outline given"
    gap, label = min((distance(x, y, box), label) for label, box in regions)
    return f"{gap:.1f} um from {label}"


def bin_worst(xs, ys, drops, die, columns, rows):
    """Worst drop in each pixel, NaN where no pin lies."""
    column = numpy.clip(((xs - die[0]) / (die[2] - die[0]) * columns).astype(int), 0, columns - 1)
    row = numpy.clip(((die[3] - ys) / (die[3] - die[1]) * rows).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(grid, row * columns + column, drops)
    grid = grid.reshape(rows, columns)

    # close the gaps of one pixel between rails of a rows' pitch
    padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
    neighbours = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    holes = numpy.isinf(grid)
    grid[holes] = neighbours[holes]
    grid[numpy.isinf(grid)] = numpy.nan
    return grid


def image_of(rgb, x, y, pixel):
    """A picture whose south-west corner stands at (x, y) in um."""
    rows, columns, _ = rgb.shape
    flipped = rgb[::-1]
    image = lay.Image(columns, rows, *(flipped[..., channel].flatten().tolist() for channel in range(3)))
    image.min_value = 0.0
    image.max_value = 255.0
    image.matrix = db.Matrix3d(pixel, 0.0, x + columns * pixel / 2, 0.0, pixel, y + rows * pixel / 2, 0.0, 0.0, 1.0)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder with ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--scale-mv", type=float, required=True,
                        help="drop at the top of the colour scale, in mV at the scaled power")
    parser.add_argument("--factor", type=float, default=1.25, help="power of the map over the run's power")
    parser.add_argument("--limit-pct", type=float, help="the level's limit in percent of the supply at the run's power")
    parser.add_argument("--def", dest="layout", help="DEF of the level, for the die and the outlines")
    parser.add_argument("--pipe-def", help="DEF of the pipe, for the merge region inside each pipe of the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a memory or of the pipe")
    parser.add_argument("--label", default="", help="second title line, such as before or after")
    parser.add_argument("--width", type=int, default=600, help="width of the picture in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    supply = read_supply(args.run)
    name = os.path.basename(os.path.normpath(args.run))
    report = os.path.join(args.run, "report.json")
    power = None
    if os.path.exists(report):
        with open(report) as table:
            summary = json.load(table)
        name = summary.get("name", name)
        power = summary.get("figures", {}).get("power_mw")
    print(f"ir_map: run {args.run} ({name}), supply {supply} V, drop x {args.factor}")

    # read the die and the outlines
    sizes = read_lef_sizes(args.lef)
    if args.layout and not sizes:
        print("ir_map: no LEF given, so no memory or pipe is outlined")
    regions = []
    macro_boxes = {}
    die = None
    if args.layout:
        die, macros, merge_cells = read_def(args.layout, sizes.keys(), sizes, "u_tap_merge")
        for instance, master, orient, box in macros:
            regions.append((short_name(instance), box))
            macro_boxes[instance] = box
        if merge_cells:
            regions.append(("merge comparators", core_box(merge_cells)))
        if args.pipe_def:
            _, _, pipe_cells = read_def(args.pipe_def, set(), sizes, "u_tap_merge")
            if not pipe_cells:
                fail(f"no u_tap_merge cells in {args.pipe_def}")
            merge = core_box(pipe_cells)
            for instance, master, orient, box in macros:
                if master != "srr_pipe":
                    continue
                if orient != "N":
                    fail(f"{instance} is placed {orient}, and only N is handled")
                regions.append((f"merge comparators of {short_name(instance)}",
                                (box[0] + merge[0], box[1] + merge[1], box[0] + merge[2], box[1] + merge[3])))
        print(f"ir_map: {len(regions)} outlines from {args.layout}")

    # read both rails and scale the drop with the current
    rails = {}
    for rail in RAILS:
        names, xs, ys, drops = read_rail(args.run, rail, supply)
        rails[rail] = (names, xs, ys, drops * 1000.0 * args.factor)
    if die is None:
        die = (min(float(r[1].min()) for r in rails.values()), min(float(r[2].min()) for r in rails.values()),
               max(float(r[1].max()) for r in rails.values()), max(float(r[2].max()) for r in rails.values()))

    # size the panels and the lines of text in um
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    gap = 0.06 * die_width
    total = 2 * die_width + 3 * gap
    pixel = total / args.width
    line = 14 * pixel
    columns = int(die_width / pixel)
    rows = int(die_height / pixel)
    bar_south = 4.4 * line
    bar_height = 10 * pixel
    south = bar_south + bar_height + 3.0 * line
    north = south + die_height
    height = int(round((north + 3.6 * line) / pixel))

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    text_layer = layout.layer(1, 0)
    outline_layer = layout.layer(2, 0)
    merge_layer = layout.layer(3, 0)
    marker_layer = layout.layer(4, 0)
    label_layer = layout.layer(5, 0)
    images = []

    def text(layer, x, y, string):
        cell.shapes(layer).insert(db.DText(string, db.DTrans(db.DVector(x, y))))

    # draw each rail's panel with its outlines and its worst pin
    limit_mv = None
    if args.limit_pct is not None:
        limit_mv = args.limit_pct / 100.0 * supply * 1000.0 * args.factor
    for index, rail in enumerate(RAILS):
        names, xs, ys, drops = rails[rail]
        left = gap + index * (die_width + gap)

        grid = bin_worst(xs, ys, drops, die, columns, rows)

        # fill each memory and pipe with the drop at its own pins
        # The level's analysis loads a macro at its supply pins and reports
        # one pin for it, so its area holds no other figure.
        rows_of = {instance: row for row, instance in enumerate(names) if instance in macro_boxes}
        pin_drops = []
        for instance, box in macro_boxes.items():
            if instance not in rows_of:
                fail(f"{rail} has no pin of {instance}")
            drop = drops[rows_of[instance]]
            pin_drops.append(f"{short_name(instance)} {drop:.2f}")
            west = int(max(box[0] - die[0], 0.0) / pixel)
            east = int(min(box[2] - die[0], die_width) / pixel)
            north_row = int(max(die[3] - box[3], 0.0) / pixel)
            south_row = int(min(die[3] - box[1], die_height) / pixel)
            grid[north_row:south_row, west:east] = drop
        if pin_drops:
            print(f"ir_map: {rail} drop at the macros' pins, mV: {', '.join(pin_drops)}")
        rgb = colours(numpy.nan_to_num(grid / args.scale_mv))
        rgb[numpy.isnan(grid)] = EMPTY
        images.append(image_of(rgb, left, south, pixel))

        def shift(box):
            return db.DBox(left + box[0] - die[0], south + box[1] - die[1],
                           left + box[2] - die[0], south + box[3] - die[1])

        cell.shapes(text_layer).insert(shift(die))
        for label, box in regions:
            if label.startswith("merge"):
                cell.shapes(merge_layer).insert(shift(box))
            else:
                cell.shapes(outline_layer).insert(shift(box))
                text(label_layer, shift(box).left + 2 * pixel, shift(box).top - line, label)

        worst = int(numpy.argmax(drops))
        wx, wy, wmv = xs[worst], ys[worst], drops[worst]
        place = place_of(wx, wy, regions)
        mx = left + wx - die[0]
        my = south + wy - die[1]
        arm = 6 * pixel
        cell.shapes(marker_layer).insert(db.DPath([db.DPoint(mx - arm, my), db.DPoint(mx + arm, my)], 2 * pixel))
        cell.shapes(marker_layer).insert(db.DPath([db.DPoint(mx, my - arm), db.DPoint(mx, my + arm)], 2 * pixel))

        share = wmv / (supply * 1000.0) * 100.0
        text(text_layer, left, north + 0.4 * line, f"{rail} worst {wmv:.2f} mV ({share:.2f}%)")
        text(text_layer, left, south - 1.4 * line, f"at ({wx:.1f}, {wy:.1f}) {place}")
        print(f"ir_map: {rail} {len(drops)} pins, worst {wmv:.2f} mV ({share:.2f}% of {supply} V) at {args.factor} "
              f"times the power, {wmv / args.factor:.2f} mV at the run's, at ({wx:.2f}, {wy:.2f}) um, "
              f"{names[worst]}, {place}")
        over = int((drops > args.scale_mv).sum())
        if over:
            print(f"ir_map: {rail} {over} pins over the scale of {args.scale_mv:g} mV, drawn white")
        if limit_mv is not None and wmv > limit_mv:
            print(f"ir_map: {rail} worst drop over the limit of {limit_mv:.2f} mV at {args.factor} times the power")

    # draw the colour bar in mV with the limit on it
    bar_left = gap
    bar_width = total - 2 * gap
    steps = int(bar_width / pixel)
    ramp = numpy.linspace(0.0, 1.0, steps)
    images.append(image_of(colours(numpy.tile(ramp, (int(bar_height / pixel), 1))), bar_left, bar_south, pixel))
    cell.shapes(text_layer).insert(db.DBox(bar_left, bar_south, bar_left + bar_width, bar_south + bar_height))
    ticks = 5
    for tick in range(ticks + 1):
        x = bar_left + tick * bar_width / ticks
        cell.shapes(text_layer).insert(db.DBox(x - pixel / 2, bar_south - 3 * pixel, x + pixel / 2, bar_south))
        value = f"{tick * args.scale_mv / ticks:g}"
        text(text_layer, x - len(value) * (4 if 0 < tick < ticks else 8 if tick else 0) * pixel,
             bar_south - 1.1 * line, value)
    text(text_layer, bar_left, 1.3 * line,
         f"drop in mV at {args.factor:g} x power, white beyond {args.scale_mv:g}, grey where no cell is")
    if regions:
        text(text_layer, bar_left, 2.3 * line, "macros show the drop at their pins, magenta: merge comparators")
    if limit_mv is not None:
        x = bar_left + min(limit_mv / args.scale_mv, 1.0) * bar_width
        cell.shapes(marker_layer).insert(db.DBox(x - pixel, bar_south - 2 * pixel, x + pixel,
                                                 bar_south + bar_height + 2 * pixel))
        text(text_layer, bar_left, bar_south + bar_height + 0.4 * line,
             f"magenta mark: the level's limit, {args.limit_pct:g}% at the run's power, {limit_mv:.2f} mV")
    text(text_layer, bar_left, 0.3 * line, f"drawn by scripts/ir_map.py from {os.path.join(args.run, 'ir')}")

    # write the titles
    watts = f", power {power * args.factor:.1f} mW" if power is not None else ""
    text(text_layer, gap, north + 2.4 * line,
         f"{name} static IR drop at {args.factor:g} x the run's power (drop x {args.factor:g})")
    text(text_layer, gap, north + 1.4 * line, f"{args.label or args.run}{watts}, supply {supply:g} V")

    # render the picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for source, colour, width in (("1/0", 0x000000, 1), ("2/0", 0xffffff, 1), ("3/0", 0xff40ff, 1),
                                  ("4/0", 0xff00ff, 2), ("5/0", 0xffffff, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "0"), ("text-color", "")):
        view.set_config(key, value)
    for image in images:
        view.insert_image(image)
    view.max_hier()
    box = db.DBox(0.0, 0.0, total, height * pixel)
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0, box, False)
    print(f"ir_map: wrote {args.out}, {args.width} x {height} pixels, {pixel:.2f} um a pixel, "
          f"scale 0 to {args.scale_mv:g} mV")


if __name__ == "__main__":
    main()
