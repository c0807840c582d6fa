#!/usr/bin/env python3
"""Which 10 um windows of a die the sign-off DRC runs drew, and how much signal wire they hold."""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys

WINDOW_UM = 10.0
TILE_UM = 1.0


def fail(message):
    print("drc coverage: FAIL: " + message)
    sys.exit(1)


# Tiles of the routed database, run inside openroad -python
# Signal wire and block cover are counted on a grid of 1 um tiles.
def tiles_from_database(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = math.ceil(die.dx() / dbu / TILE_UM)
    rows = math.ceil(die.dy() / dbu / TILE_UM)
    step_x = die.dx() / columns
    step_y = die.dy() / rows

    def column_of(x):
        return min(columns - 1, int((x - die.xMin()) // step_x))

    def row_of(y):
        return min(rows - 1, int((y - die.yMin()) // step_y))

    # Signal wire, split at window edges
    wire = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        net_wire = net.getWire()
        if net_wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net_wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                box = shape.getBox()
                half = min(box.dx(), box.dy()) / 2
                if box.dx() >= box.dy():
                    low, high = box.xMin() + half, box.xMax() - half
                    row = row_of((box.yMin() + box.yMax()) / 2)
                    position = low
                    while position < high:
                        column = column_of(position)
                        end = min(high, die.xMin() + (column + 1) * step_x)
                        if end <= position:
                            end = high
                        wire[(column, row)] = wire.get((column, row), 0) + (end - position) / dbu
                        position = end
                else:
                    low, high = box.yMin() + half, box.yMax() - half
                    column = column_of((box.xMin() + box.xMax()) / 2)
                    position = low
                    while position < high:
                        row = row_of(position)
                        end = min(high, die.yMin() + (row + 1) * step_y)
                        if end <= position:
                            end = high
                        wire[(column, row)] = wire.get((column, row), 0) + (end - position) / dbu
                        position = end

    # Share of each window under a block or a macro
    covered = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for column in range(column_of(box.xMin()), column_of(box.xMax() - 1) + 1):
            for row in range(row_of(box.yMin()), row_of(box.yMax() - 1) + 1):
                x0 = die.xMin() + column * step_x
                y0 = die.yMin() + row * step_y
                overlap = max(0, min(box.xMax(), x0 + step_x) - max(box.xMin(), x0)) * \
                    max(0, min(box.yMax(), y0 + step_y) - max(box.yMin(), y0))
                covered[(column, row)] = covered.get((column, row), 0) + overlap / step_x / step_y

    data = {"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
            "columns": columns, "rows": rows,
            "wire": [[column, row, length] for (column, row), length in wire.items()],
            "covered": [[column, row, share] for (column, row), share in covered.items()]}
    with open(out_path, "w") as handle:
        json.dump(data, handle)


def windows_of_run(run, die):
    import klayout.db as kdb

    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        fail("no window GDS in %s/drc" % run)
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail("no report.json in %s" % run)
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc", {})
    if drc.get("status") != "pass":
        fail("the drc check of %s did not pass (%s)" % (run, drc.get("status")))

    # A window's GDS keeps the die's boundary and whole shapes that cross it, so its extent is
    # that of the layers that stay within about one window.
    extents = []
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            fail("%s has %d top cells" % (path, len(tops)))
        boxes = []
        for layer in layout.layer_indexes():
            region = kdb.Region(tops[0].begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() > 2.5 * WINDOW_UM or box.height() > 2.5 * WINDOW_UM:
                continue
            boxes.append(box)
        if len(boxes) < 3:
            fail("%s has %d layers within one window" % (path, len(boxes)))
        boxes.sort(key=lambda box: box.width() * box.height())
        box = boxes[len(boxes) // 2]
        extents.append((max(box.left, die[0]), max(box.bottom, die[1]), min(box.right, die[2]), min(box.top, die[3])))
    return extents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the routed database that the runs judged")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders with a drc check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles-only", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    tiles_path = os.path.join(args.out, "tiles.json")
    if args.tiles_only:
        tiles_from_database(args.odb, tiles_path)
        return

    if os.path.exists(tiles_path):
        os.remove(tiles_path)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                             "--tiles-only", "--odb", args.odb, "--runs", *args.runs, "--out", args.out],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not os.path.isfile(tiles_path):
        fail("reading %s stopped: %s" % (args.odb, result.stdout[-400:]))
    with open(tiles_path) as handle:
        tiles = json.load(handle)

    die = tiles["die"]
    step_x = (die[2] - die[0]) / tiles["columns"]
    step_y = (die[3] - die[1]) / tiles["rows"]
    wire = {(column, row): length for column, row, length in tiles["wire"]}
    covered = {(column, row): share for column, row, share in tiles["covered"]}
    total_wire = sum(wire.values())
    if total_wire <= 0:
        fail("no signal wire in %s" % args.odb)
    window_columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    window_rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    total_windows = window_columns * window_rows

    lines = ["DRC windows of %s (%d windows of about %g um, %.0f um of signal wire)"
             % (args.odb, total_windows, WINDOW_UM, total_wire), "",
             "%-44s %8s %14s" % ("run", "windows", "union of area")]
    drawn = set()
    for run in args.runs:
        extents = windows_of_run(run, die)
        for left, bottom, right, top in extents:
            for column in range(int((left - die[0]) // step_x), int(math.ceil((right - die[0]) / step_x))):
                for row in range(int((bottom - die[1]) // step_y), int(math.ceil((top - die[1]) / step_y))):
                    drawn.add((column, row))
        share = len(drawn) / (tiles["columns"] * tiles["rows"])
        lines.append("%-44s %8d %13.1f%%" % (run, len(extents), 100 * share))
    drawn_wire = sum(wire.get(tile, 0) for tile in drawn)
    lines += ["", "union: %.1f%% of the die's area (about %.0f of its %d windows), holding %.1f%% of the signal wire"
              % (100 * share, share * total_windows, total_windows, 100 * drawn_wire / total_wire)]

    # Windows of the nominal grid never drawn, by what they hold
    per_column = tiles["columns"] / window_columns
    per_row = tiles["rows"] / window_rows
    classes = {}
    for window_column in range(window_columns):
        for window_row in range(window_rows):
            members = [(column, row)
                       for column in range(int(window_column * per_column), int((window_column + 1) * per_column))
                       for row in range(int(window_row * per_row), int((window_row + 1) * per_row))]
            if not members or sum(tile in drawn for tile in members) / len(members) >= 0.5:
                continue
            length = sum(wire.get(tile, 0) for tile in members)
            block = sum(covered.get(tile, 0) for tile in members) / len(members)
            if block >= 0.5:
                kind = "half or more under a block or macro"
            elif length == 0:
                kind = "no signal wire"
            else:
                kind = "signal wire"
            entry = classes.setdefault(kind, [0, 0.0])
            entry[0] += 1
            entry[1] += length
    lines += ["", "windows never drawn (less than half of their area in any run):"]
    for kind, (count, length) in sorted(classes.items()):
        lines.append("  %-40s %5d windows, %5.1f%% of the signal wire" % (kind, count, 100 * length / total_wire))
    with open(os.path.join(args.out, "drc_coverage.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
