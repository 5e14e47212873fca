#!/usr/bin/env python3
# DRC window coverage over several draws

import argparse
import csv
import glob
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0
DIE_LAYER = (235, 0)
FIELDS = ["seed", "window", "column", "row", "x0", "y0", "x1", "y1", "clip"]


class CoverageError(Exception):
    pass


def progress(message):
    print(message, flush=True)


def grid(width, height):
    """Window columns, rows and pitches of a die, as the deck divides it."""
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    return columns, rows, width / columns, height / rows


def window_of(path):
    """Die size and the window that one clip covers, from the boxes of its clipped layers."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CoverageError(f"{path}: {len(tops)} top cells, expected 1")
    top = tops[0]
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == DIE_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None:
        raise CoverageError(f"{path}: no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    columns, rows, pitch_x, pitch_y = grid(die.width(), die.height())

    # Take the median centre of the layers that fill the clip; most of them must lie in that window
    # Cells and macros that reach into a clip keep their whole shapes, so only layers cut to about one window count.
    def axis(low, high, origin, pitch, count, name):
        centres = sorted((low(box) + high(box)) / 2 for box in boxes if pitch / 2 <= high(box) - low(box) <= pitch + 1.5)
        if not centres:
            raise CoverageError(f"{path}: no clipped layer in {name}")
        index = int((centres[len(centres) // 2] - origin) // pitch)
        start = origin + index * pitch
        inside = sum(1 for centre in centres if start <= centre < start + pitch)
        if not 0 <= index < count or 2 * inside < len(centres):
            raise CoverageError(f"{path}: the clip is not one window of the grid in {name} "
                                f"({inside} of {len(centres)} clipped layers inside)")
        return index, start

    column, x0 = axis(lambda box: box.left, lambda box: box.right, die.left, pitch_x, columns, "x")
    row, y0 = axis(lambda box: box.bottom, lambda box: box.top, die.bottom, pitch_y, rows, "y")
    return (die.width(), die.height()), column, row, (x0, y0, x0 + pitch_x, y0 + pitch_y)


def record(arguments):
    drc = os.path.join(arguments.run, "drc")
    clips = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
    if not clips:
        raise CoverageError(f"no window clips in {drc}")
    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        raise CoverageError(f"missing file {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check or "figures" not in check:
        raise CoverageError(f"{report_path} has no drc check with figures")
    status = check["status"]
    violations = check["figures"]["drc_violations"]["value"]
    stock = check["figures"]["drc_stock_markers"]["value"]

    progress(f"reading {len(clips)} clips in {drc}")
    rows = []
    die = None
    for clip in clips:
        size, column, row, (x0, y0, x1, y1) = window_of(clip)
        if die is None:
            die = size
        elif abs(size[0] - die[0]) > 1e-6 or abs(size[1] - die[1]) > 1e-6:
            raise CoverageError(f"{clip}: die {size} differs from {die}")
        columns = grid(*die)[0]
        rows.append({"seed": arguments.seed, "window": row * columns + column, "column": column, "row": row,
                     "x0": f"{x0:.3f}", "y0": f"{y0:.3f}", "x1": f"{x1:.3f}", "y1": f"{y1:.3f}",
                     "clip": os.path.basename(clip)})
    windows = {entry["window"] for entry in rows}
    if len(windows) != len(rows):
        raise CoverageError(f"{drc}: {len(rows) - len(windows)} clips repeat a window")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w", newline="") as handle:
        handle.write(f"# DRC windows of seed {arguments.seed}, written by scripts/drc_windows.py record from the run's clips\n")
        handle.write(f"# die {die[0]:.3f} x {die[1]:.3f} um; check {status}; markers {violations}; stock markers {stock}\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda entry: entry["window"]))
    progress(f"seed {arguments.seed}: {len(rows)} windows, check {status}, {violations} markers, {stock} stock markers")
    progress(f"wrote {arguments.out}")


def read_draw(path):
    header = {}
    entries = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    match = re.match(r"# die ([\d.]+) x ([\d.]+) um; check (\w+); markers (\d+); stock markers (\d+)$", comments[1] if len(comments) > 1 else "")
    if not match:
        raise CoverageError(f"{path}: no die and marker line")
    header = {"die": (float(match[1]), float(match[2])), "status": match[3], "markers": int(match[4]), "stock": int(match[5])}
    for entry in csv.DictReader(line for line in lines if not line.startswith("#")):
        if set(entry) != set(FIELDS) or not entry["window"].isdigit():
            raise CoverageError(f"{path}: cannot parse row {entry}")
        entries.append(entry)
    if not entries:
        raise CoverageError(f"{path}: no windows")
    return header, entries


def count(arguments):
    die = None
    covered = {}
    progress("seed  status  markers  stock markers  windows  new  covered")
    for path in arguments.draws:
        header, entries = read_draw(path)
        if die is None:
            die = header["die"]
        elif header["die"] != die:
            raise CoverageError(f"{path}: die {header['die']} differs from {die}")
        seeds = {entry["seed"] for entry in entries}
        if len(seeds) != 1:
            raise CoverageError(f"{path}: rows of several seeds {sorted(seeds)}")
        new = 0
        for entry in entries:
            window = int(entry["window"])
            if window not in covered:
                covered[window] = entry
                new += 1
        progress(f"{seeds.pop():>4}  {header['status']:<6}  {header['markers']:>7}  {header['stock']:>13}  "
                 f"{len(entries):>7}  {new:>3}  {len(covered):>7}")
    columns, rows, pitch_x, pitch_y = grid(*die)
    total = columns * rows
    missing = [window for window in range(total) if window not in covered]
    progress(f"{len(covered)} of {total} windows checked at least once ({columns} x {rows} windows of "
             f"{pitch_x:.3f} x {pitch_y:.3f} um)")
    if missing:
        progress(f"{len(missing)} windows never drawn (number: lower left and upper right in um):")
        for window in missing:
            column, row = window % columns, window // columns
            progress(f"  {window}: ({column * pitch_x:.3f}, {row * pitch_y:.3f}) ({(column + 1) * pitch_x:.3f}, "
                     f"{(row + 1) * pitch_y:.3f})")
    if arguments.spares:
        spare_windows(arguments.spares, covered, columns, rows, pitch_x, pitch_y)
    print(f"RESULT {len(covered)} of {total}")
    return 0


def spare_windows(map_file, covered, columns, rows, pitch_x, pitch_y):
    """Report the windows that hold spare cells, by the cell origins of the spare-cell map."""
    clusters = {}
    with open(map_file) as handle:
        for entry in csv.DictReader(line for line in handle if not line.startswith("#")):
            column = min(int(float(entry["x_um"]) / pitch_x), columns - 1)
            row = min(int(float(entry["y_um"]) / pitch_y), rows - 1)
            clusters.setdefault(entry["cluster"], set()).add(row * columns + column)
    if not clusters:
        raise CoverageError(f"{map_file}: no spare cells")
    windows = sorted(set().union(*clusters.values()))
    missing = [window for window in windows if window not in covered]
    progress(f"{len(windows) - len(missing)} of the {len(windows)} windows that hold spare cells of "
             f"{len(clusters)} clusters checked at least once")
    for window in missing:
        names = sorted(name for name, held in clusters.items() if window in held)
        column, row = window % columns, window // columns
        progress(f"  spare window {window} never drawn: ({column * pitch_x:.3f}, {row * pitch_y:.3f}) "
                 f"({(column + 1) * pitch_x:.3f}, {(row + 1) * pitch_y:.3f}), clusters {' '.join(names)}")
    print(f"SPARES {len(windows) - len(missing)} of {len(windows)}")


def main():
    parser = argparse.ArgumentParser(description="Record the DRC windows of sign-off runs and count the die's coverage.")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("record", help="write the windows of one run")
    one.add_argument("--run", required=True, help="output folder of a sign-off run that held the drc check")
    one.add_argument("--seed", required=True, help="the run's --seed, or 'default'")
    one.add_argument("--out", required=True, help="CSV file to write")
    union = commands.add_parser("count", help="count the windows over several recorded runs")
    union.add_argument("draws", nargs="+", help="CSV files written by record")
    union.add_argument("--spares", metavar="MAP", help="spare-cell map whose windows to report")
    arguments = parser.parse_args()
    try:
        return record(arguments) if arguments.command == "record" else count(arguments)
    except (CoverageError, OSError, KeyError, ValueError) as error:
        print(f"CANNOT RUN {error}")
        print("RESULT CANNOT RUN")
        return 2


if __name__ == "__main__":
    sys.exit(main())
