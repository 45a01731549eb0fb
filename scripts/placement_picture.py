#!/usr/bin/env python3
# =============================================================================
# placement_picture.py : placement picture coloured by unit
# =============================================================================

import argparse
import csv
import math
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order, with their colour and legend text
UNITS = [
    ("lane_rx",   0x4e79a7, "lane front ends"),
    ("ebuf",      0x59a14f, "elastic buffers"),
    ("release",   0x9c755f, "release"),
    ("lane_dp",   0xf28e2b, "lane datapaths"),
    ("gearbox",   0xedc948, "gearboxes"),
    ("xbar",      0xe15759, "crossbar"),
    ("capture",   0xb07aa1, "trigger and capture"),
    ("stream",    0x17becf, "stream output registers"),
    ("regs",      0xff9da7, "register file"),
    ("crossings", 0x2f4b7c, "crossings and resets"),
]
OTHER = ("other", 0xbab0ac, "other")
TREES = ("clock", "scan_enable")

PIN_GROUPS = [
    ("lanes",   0x1f3a93, "west lane pins"),
    ("streams", 0xc0392b, "east stream pins"),
    ("ahb",     0x8e44ad, "north AHB pins"),
    ("south",   0x7f8c8d, "south reset and scan pins"),
    ("clocks",  0x000000, "clock pins"),
]

BLACK = 0x000000
MACRO_FILL = 0xffffff

# Sizes in um on the picture
PIN_DEPTH = 2.0
CLOCK_PIN = 3.0
TEXT = 3.2
MACRO_TEXT = 2.6
LEGEND_ROW = 5.2
LEGEND_SWATCH = 3.4


class TableError(Exception):
    pass


def read_table(path):
    table = {"die": None, "macros": [], "cells": [], "pins": [], "source": ""}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["kind", "name", "unit", "lane", "x0", "y0", "x1", "y1"]:
            raise TableError(f"{path} has no header of the expected columns")
        for number, row in enumerate(reader, start=2):
            try:
                box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            except (TypeError, ValueError):
                raise TableError(f"{path} line {number} has no box")
            kind = row["kind"]
            if kind == "die":
                table["die"] = box
                table["source"] = row["name"]
            elif kind == "macro":
                table["macros"].append((row["name"], box))
            elif kind == "cell":
                table["cells"].append((row["unit"], row["lane"], box))
            elif kind == "pin":
                table["pins"].append((row["name"], row["unit"], box))
            elif kind != "core":
                raise TableError(f"{path} line {number} has a row of kind '{kind}'")
    if table["die"] is None or not table["cells"] or not table["macros"] or not table["pins"]:
        raise TableError(f"{path} lacks the die, cells, macros or pins")
    return table


def group_key(unit):
    return OTHER[0] if unit in TREES or unit == OTHER[0] else unit


def spread_table(cells):
    groups = {}
    for unit, lane, box in cells:
        centre = box.center()
        for key in [(unit, ""), (unit, lane)] if lane else [(unit, "")]:
            groups.setdefault(key, []).append((centre.x, centre.y))
    lines = [f"{'unit':<12}{'lane':>5}{'cells':>8}{'x':>9}{'y':>9}{'sd x':>8}{'sd y':>8}"]
    for unit, _, _ in UNITS + [OTHER]:
        for key in sorted(k for k in groups if k[0] == unit):
            points = groups[key]
            mean_x = sum(p[0] for p in points) / len(points)
            mean_y = sum(p[1] for p in points) / len(points)
            sd_x = math.sqrt(sum((p[0] - mean_x) ** 2 for p in points) / len(points))
            sd_y = math.sqrt(sum((p[1] - mean_y) ** 2 for p in points) / len(points))
            lines.append(f"{unit:<12}{key[1] or 'all':>5}{len(points):>8}{mean_x:>9.1f}{mean_y:>9.1f}"
                         f"{sd_x:>8.1f}{sd_y:>8.1f}")
    return lines


def add_text(shapes, text, x, y, size, rotate=False, centre=False):
    item = db.DText(text, db.DTrans(1 if rotate else 0, False, db.DVector(x, y)))
    item.size = size
    if centre:
        item.halign = db.HAlign.HAlignCenter
    item.valign = db.VAlign.VAlignCenter
    shapes.insert(item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="cells, macros and pins by unit")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--label", default="", help="where the layout comes from, such as its commit")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
    except (OSError, TableError) as error:
        print(f"FAIL  {error}")
        return 1

    known = {unit for unit, _, _ in UNITS} | set(TREES) | {OTHER[0]}
    strays = {unit for unit, _, _ in table["cells"]} - known
    if strays:
        print(f"FAIL  units without a colour: {', '.join(sorted(strays))}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    styles = []

    def layer(key, colour, fill=True, width=1):
        index = layout.layer(len(layers) + 1, 0)
        layers[key] = index
        styles.append((len(layers), colour, fill, width))
        return top.shapes(index)

    # Cells by unit
    counts = {}
    for unit, colour, _ in UNITS + [OTHER]:
        layer(unit, colour)
    for unit, _, box in table["cells"]:
        key = group_key(unit)
        top.shapes(layers[key]).insert(box)
        counts[key] = counts.get(key, 0) + 1

    # Macros, outlined and named
    macro_fill = layer("macro_fill", MACRO_FILL)
    macro_frame = layer("macro_frame", BLACK, fill=False, width=2)
    labels = layer("labels", BLACK, fill=False)
    for name, box in table["macros"]:
        macro_fill.insert(box)
        macro_frame.insert(box)
        centre = box.center()
        add_text(labels, name, centre.x, centre.y, MACRO_TEXT, rotate=box.height() > 2 * box.width(),
                 centre=True)

    die = table["die"]
    layer("die", BLACK, fill=False, width=1).insert(die)

    # Pins, drawn outward from the edge they sit on
    for group, colour, _ in PIN_GROUPS:
        layer("pin_" + group, colour)
    for name, group, box in table["pins"]:
        centre = box.center()
        size = CLOCK_PIN if group == "clocks" else 0.4
        gaps = {"west": centre.x - die.left, "east": die.right - centre.x,
                "south": centre.y - die.bottom, "north": die.top - centre.y}
        side = min(gaps, key=gaps.get)
        if side == "west":
            marker = db.DBox(die.left - PIN_DEPTH, centre.y - size / 2, die.left, centre.y + size / 2)
        elif side == "east":
            marker = db.DBox(die.right, centre.y - size / 2, die.right + PIN_DEPTH, centre.y + size / 2)
        elif side == "south":
            marker = db.DBox(centre.x - size / 2, die.bottom - PIN_DEPTH, centre.x + size / 2, die.bottom)
        else:
            marker = db.DBox(centre.x - size / 2, die.top, centre.x + size / 2, die.top + PIN_DEPTH)
        top.shapes(layers["pin_" + group]).insert(marker)
        if group == "clocks":
            if side == "west":
                add_text(labels, name, die.left - PIN_DEPTH - 2.5, centre.y, TEXT * 0.8, rotate=True,
                         centre=True)
            elif side == "north":
                add_text(labels, name, centre.x, die.top + PIN_DEPTH + 2.2, TEXT * 0.8, centre=True)
            else:
                add_text(labels, name, centre.x, die.bottom - PIN_DEPTH - 2.2, TEXT * 0.8, centre=True)

    # Legend below the die, in three columns
    total = sum(counts.values())
    trees = sum(1 for unit, _, _ in table["cells"] if unit in TREES)
    entries = []
    for unit, _, text in UNITS:
        entries.append((unit, f"{text}  {counts.get(unit, 0):,}"))
    entries.append((OTHER[0], f"other  {counts.get(OTHER[0], 0):,}"))
    entries.append(("macro_fill", "macro (EB elastic buffer, CAP capture)"))
    for group, _, text in PIN_GROUPS:
        entries.append(("pin_" + group, text))
    columns = 3
    rows = math.ceil(len(entries) / columns)
    column_width = die.width() / columns
    top_y = die.bottom - PIN_DEPTH - 7.0
    for index, (key, text) in enumerate(entries):
        x = die.left + (index // rows) * column_width
        y = top_y - (index % rows) * LEGEND_ROW
        swatch = db.DBox(x, y - LEGEND_SWATCH, x + LEGEND_SWATCH * 1.4, y)
        top.shapes(layers[key]).insert(swatch)
        if key == "macro_fill":
            macro_frame.insert(swatch)
        add_text(labels, text, x + LEGEND_SWATCH * 1.4 + 1.5, y - LEGEND_SWATCH / 2, TEXT * 0.85)
    bottom_y = top_y - rows * LEGEND_ROW
    source = f"{table['source']} of {args.label}" if args.label else table["source"]
    captions = [f"placement of {source}, {total:,} cells without fill, taps and decaps",
                f"other: {trees:,} clock and scan enable tree buffers, {counts.get(OTHER[0], 0) - trees} "
                f"buffers that reach no unit"]
    for index, caption in enumerate(captions):
        add_text(labels, caption, die.left, bottom_y - 1.5 - index * LEGEND_ROW * 0.8, TEXT * 0.85)
    bottom_y -= LEGEND_ROW * 0.8 * (len(captions) - 1)

    # View
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-font", "2"), ("apply-text-trans", "true"),
                       ("default-text-size", str(TEXT)), ("text-lazy-rendering", "false")]:
        view.set_config(key, value)
    view.clear_layers()
    for number, colour, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = db.DBox(die.left - 8.0, bottom_y - 5.0, die.right + 8.0, die.top + 7.0)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, area, False)

    for line in spread_table(table["cells"]):
        print(line)
    print(f"picture: {args.output}, {args.width} x {height} px, {total:,} cells, "
          f"{counts.get(OTHER[0], 0):,} in no unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
