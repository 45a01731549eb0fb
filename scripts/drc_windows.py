#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : sampled DRC windows against the ECO's cells
# =============================================================================
"""Lists the DRC windows that hold the ECO's added cells, and which sign-off
drc runs checked each of them.

The die (from the layout's DEF) is cut into columns and rows of about 10 um (ceil(width / 10) columns
of width / columns each, and likewise for rows). A run's drc folder holds one
windowN.gds for each window that it checked, cut with a margin, and the window
is found from the middle of that cut's small shapes. Exits 1 when a window of
the ECO was checked by none of the runs given.
"""

import argparse
import glob
import json
import math
import os
import re
import re
import sys

import klayout.db as db


def grid(width, height):
    columns = math.ceil(width / 10.0)
    rows = math.ceil(height / 10.0)
    return columns, rows, width / columns, height / rows


def cell_windows(cells, width, height):
    columns, rows, step_x, step_y = grid(width, height)
    windows = {}
    for name, x0, y0, x1, y1 in cells:
        for column in range(int(x0 // step_x), int(math.ceil(x1 / step_x))):
            for row in range(int(y0 // step_y), int(math.ceil(y1 / step_y))):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.setdefault((column, row), []).append(name)
    return windows


def drc_verdict(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {folder} holds no report.json, so its run did not end")
    with open(path) as report:
        checks = json.load(report)["checks"]
    if "drc" not in checks:
        sys.exit(f"FAIL  {path} has no drc check")
    return checks["drc"]["status"]


def die_size(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"FAIL  no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    if x0 or y0:
        sys.exit(f"FAIL  the die of {path} does not start at 0 0")
    return x1 / scale, y1 / scale


def checked_windows(folder, width, height):
    columns, rows, step_x, step_y = grid(width, height)
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"FAIL  no window cuts in {folder}/drc")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < 5 and box.height() < 5:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if not xs:
            sys.exit(f"FAIL  no shapes in {path}")
        xs.sort()
        ys.sort()
        middle_x = xs[len(xs) // 2]
        middle_y = ys[len(ys) // 2]
        found.add((int(middle_x // step_x), int(middle_y // step_y)))
    return found


def master_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# The ECO stage lists each cell as: added|removed|changed|rewired NAME MASTER X Y (um, lower
# left corner)
def read_cells(path, sizes):
    cells = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0] in ("removed", "changed", "rewired"):
                continue
            if fields[0] != "added" or len(fields) != 5:
                sys.exit(f"FAIL  {path}: unreadable line: {line.rstrip()}")
            _, name, master, x, y = fields
            if master not in sizes:
                sys.exit(f"FAIL  no LEF gives the size of {master}")
            width, height = sizes[master]
            cells.append((name, float(x), float(y), float(x) + width, float(y) + height))
    if not cells:
        sys.exit(f"FAIL  {path} lists no added cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the ECO stage's table of added and removed cells")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout, for the die")
    parser.add_argument("--runs", nargs="+", required=True, metavar="NAME=FOLDER",
                        help="sign-off output folders of drc runs, each with a label")
    parser.add_argument("--rst", help="table of windows and runs to write")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    needed = cell_windows(read_cells(args.cells, master_sizes(args.lef)), width, height)
    runs = []
    failed_runs = []
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"FAIL  run '{entry}' is not NAME=FOLDER")
        verdict = drc_verdict(folder)
        runs.append((label, checked_windows(folder, width, height)))
        print(f"INFO  {label}: {len(runs[-1][1])} windows checked, drc {verdict}")
        if verdict != "pass":
            print(f"FAIL  drc of {label} did not pass")
            failed_runs.append(label)

    lines = []
    missing = 0
    for window in sorted(needed):
        by = [label for label, found in runs if window in found]
        missing += not by
        status = "PASS" if by else "FAIL"
        text = ", ".join(by) if by else "none"
        print(f"{status}  window column {window[0]}, row {window[1]} ({len(needed[window])} cells): checked by {text}")
        lines.append((window, len(needed[window]), text))

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. generated by scripts/drc_windows.py\n\n")
            out.write(".. list-table:: DRC windows holding the ECO's added cells\n   :header-rows: 1\n\n")
            out.write("   * - Window (column, row)\n     - Added cells\n     - Checked by\n")
            for window, count, text in lines:
                out.write(f"   * - {window[0]}, {window[1]}\n     - {count}\n     - {text}\n")

    passed = missing == 0 and not failed_runs
    print(f"DRC WINDOWS: {'PASS' if passed else 'FAIL'} ({len(needed) - missing} of {len(needed)} windows checked)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
