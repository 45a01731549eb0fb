#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : sampled DRC windows and the runs that checked them
# =============================================================================
"""Lists which sign-off drc runs checked each window of the die, either every
window or those holding a list of cells, and exits 1 when one is unchecked.

The die (from the layout's DEF) is cut into ceil(width / 10 um) columns of
equal width, and likewise into rows. A drc run's folder holds one windowN.gds
for each window that it checked, cut with a margin, and the window is found
from the small shapes in that cut.
"""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db


# -----------------------------------------------------------------------------
# Die and windows
# -----------------------------------------------------------------------------
def grid(width, height):
    columns = math.ceil(width / 10.0)
    rows = math.ceil(height / 10.0)
    return columns, rows, width / columns, height / rows


def die_size(path):
    with open(path) as layout:
        text = layout.read(1 << 20)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"FAIL  no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    if x0 or y0:
        sys.exit(f"FAIL  the die of {path} does not start at 0 0")
    return x1 / scale, y1 / scale


def die_windows(width, height):
    columns, rows, _, _ = grid(width, height)
    return {(column, row): None for column in range(columns) for row in range(rows)}


def cell_windows(cells, width, height):
    columns, rows, step_x, step_y = grid(width, height)
    windows = {}
    for name, x0, y0, x1, y1 in cells:
        for column in range(int(x0 // step_x), int(math.ceil(x1 / step_x))):
            for row in range(int(y0 // step_y), int(math.ceil(y1 / step_y))):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.setdefault((column, row), []).append(name)
    return windows


# -----------------------------------------------------------------------------
# Cell list of an ECO
# -----------------------------------------------------------------------------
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


# Each line is: added|removed|changed|rewired NAME MASTER X Y (um, lower left
# corner), and only added cells are placed in windows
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


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Returns the drc check of a finished run, or a list of faults
def drc_check(folder, layout_hashes):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, [f"{folder} holds no report.json, so its run did not end"]
    try:
        with open(path) as report_file:
            report = json.load(report_file)
        check = report["checks"]["drc"]
        status = check["status"]
    except (OSError, ValueError, KeyError, TypeError):
        return None, [f"{path} has no readable drc check"]
    faults = []
    if status != "pass":
        faults.append(f"drc of {folder} is {status}, not pass")
    judged = set(report.get("inputs", {}).values())
    for name, digest in layout_hashes.items():
        if digest not in judged:
            faults.append(f"{folder} judged another layout than {name}")
    return check, faults


# The drc check notes how many windows it ran on, which must equal the cuts
# found and the die's grid here
def sampled_count(check, total):
    for note in check.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            if int(match.group(2)) != total:
                return None, f"drc counts {match.group(2)} windows on the die, this grid {total}"
            return int(match.group(1)), None
    return None, "drc notes no count of windows"


# A cut holds every shape that reaches its window and margin, the die's long
# straps among them, so only small shapes place it. It is taken as the window
# that holds most of their centres, and must hold 90% of them within 1 um of
# that window, or it is not read as one window.
def cut_window(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        return None
    centres = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 5 and box.height() < 5:
                centres.append((box.center().x, box.center().y))
    if not centres:
        return None
    counts = Counter((int(x // step_x), int(y // step_y)) for x, y in centres)
    (column, row), _ = counts.most_common(1)[0]
    x0, x1 = column * step_x - 1, (column + 1) * step_x + 1
    y0, y1 = row * step_y - 1, (row + 1) * step_y + 1
    inside = sum(1 for x, y in centres if x0 <= x <= x1 and y0 <= y <= y1)
    if inside < 0.9 * len(centres):
        return None
    return column, row


def checked_windows(folder, width, height):
    columns, rows, step_x, step_y = grid(width, height)
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        return set(), [f"no window cuts in {folder}/drc"]
    found = set()
    faults = []
    for path in files:
        window = cut_window(path, step_x, step_y)
        if window is None:
            faults.append(f"{path} does not read as one window")
        elif not (0 <= window[0] < columns and 0 <= window[1] < rows):
            faults.append(f"{path} lies off the die")
        elif window in found:
            faults.append(f"{path} repeats window {window[0]}, {window[1]}")
        else:
            found.add(window)
    return found, faults


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def write_rst(path, lines, columns, rows, cells_given):
    with open(path, "w") as out:
        out.write(".. generated by scripts/drc_windows.py\n\n")
        if not cells_given:
            out.write("Runs that checked each window, by row from the top (. for none):\n\n")
            out.write(".. code-block:: text\n\n")
            counts = {window: len(by) for window, _, by in lines}
            out.write("        " + "".join(str(column % 10) for column in range(columns)) + "\n")
            for row in reversed(range(rows)):
                marks = "".join(str(min(counts[(column, row)], 9)) if counts[(column, row)] else "."
                                for column in range(columns))
                out.write(f"   {row:3d}  {marks}\n")
            out.write("\n")
        title = "DRC windows holding the ECO's added cells" if cells_given else "DRC windows of the die"
        out.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        out.write("   * - Window (column, row)\n")
        if cells_given:
            out.write("     - Added cells\n")
        out.write("     - Checked by\n")
        for window, count, by in lines:
            out.write(f"   * - {window[0]}, {window[1]}\n")
            if cells_given:
                out.write(f"     - {count}\n")
            out.write(f"     - {', '.join(by) if by else 'none'}\n")


def main():
    parser = argparse.ArgumentParser()
    wanted = parser.add_mutually_exclusive_group(required=True)
    wanted.add_argument("--die", action="store_true", help="require every window of the die")
    wanted.add_argument("--cells", help="require the windows of the added cells in this ECO cell table")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs, for the cells' sizes")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--gds", help="the layout's GDS, which every run must have judged")
    parser.add_argument("--runs", nargs="+", required=True, metavar="NAME=FOLDER",
                        help="sign-off output folders of drc runs, each with a label")
    parser.add_argument("--rst", help="table of windows and runs to write")
    args = parser.parse_args()
    if args.cells and not args.lef:
        parser.error("--cells needs --lef")

    width, height = die_size(args.def_file)
    columns, rows, _, _ = grid(width, height)
    if args.die:
        needed = die_windows(width, height)
    else:
        needed = cell_windows(read_cells(args.cells, master_sizes(args.lef)), width, height)

    layout_hashes = {args.def_file: file_hash(args.def_file)}
    if args.gds:
        layout_hashes[args.gds] = file_hash(args.gds)

    # Windows checked by each run
    runs = []
    failed = 0
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        if not label or not folder:
            sys.exit(f"FAIL  run '{entry}' is not NAME=FOLDER")
        check, faults = drc_check(folder, layout_hashes)
        found = set()
        if check is not None:
            found, cut_faults = checked_windows(folder, width, height)
            faults += cut_faults
            count, fault = sampled_count(check, columns * rows)
            if fault:
                faults.append(fault)
            elif count != len(found):
                faults.append(f"drc ran on {count} windows, {len(found)} cuts found")
        for fault in faults:
            print(f"FAIL  {label}: {fault}")
        if faults:
            failed += 1
            continue
        runs.append((label, found))
        print(f"INFO  {label}: {len(found)} windows checked, drc pass")

    # Runs that checked each window
    lines = []
    missing = 0
    for window in sorted(needed):
        by = [label for label, found in runs if window in found]
        missing += not by
        count = len(needed[window]) if needed[window] else 0
        status = "PASS" if by else "FAIL"
        cells = f" ({count} cells)" if args.cells else ""
        print(f"{status}  window {window[0]}, {window[1]}{cells}: checked by {', '.join(by) or 'none'}")
        lines.append((window, count, by))

    if args.rst:
        write_rst(args.rst, lines, columns, rows, bool(args.cells))

    passed = missing == 0 and failed == 0
    verdict = "PASS" if passed else "FAIL"
    print(f"DRC WINDOWS: {verdict} ({len(needed) - missing} of {len(needed)} windows checked, "
          f"{len(runs)} of {len(args.runs)} runs usable)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
