#!/usr/bin/env python3
# Routing room at the spare clusters

import argparse
import csv
import sys
import textwrap

LAYERS = ("M2", "M3", "M4", "M5")
DIRECTIONS = ("horizontal", "vertical")
PLATFORM_DIRECTIONS = {"M2": "horizontal", "M3": "vertical", "M4": "horizontal", "M5": "vertical"}


def fail(message):
    print(f"spare_room: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_room(path):
    """Comment lines, layer directions and cluster rows of the router's room table."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    comments = [line[1:].strip() for line in lines if line.startswith("#")]
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    if not body:
        fail(f"{path} is empty")

    notes = dict(comment.partition(" ")[::2] for comment in comments)
    for key in ("database", "directions", "over_capacity"):
        if key not in notes:
            fail(f"{path} has no '# {key}' line")
    directions = dict(item.partition("=")[::2] for item in notes["directions"].split())
    for layer in LAYERS:
        if directions.get(layer) not in DIRECTIONS:
            fail(f"{path} gives no routing direction for {layer}")
        if directions[layer] != PLATFORM_DIRECTIONS[layer]:
            fail(f"the layout routes {layer} {directions[layer]}, but the ask is set for horizontal M2 + M4 "
                 f"and vertical M3 + M5")

    reader = csv.DictReader(body)
    numbers = ["x_um", "y_um", "gcell_x", "gcell_y", "gcells"]
    numbers += [f"{layer}_{column}" for layer in LAYERS for column in ("capacity", "usage", "free")]
    missing = [column for column in ["cluster"] + numbers if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    clusters = []
    for number, row in enumerate(reader, start=1):
        if None in row or None in row.values():
            fail(f"{path} cluster row {number}: {len(reader.fieldnames)} fields expected")
        try:
            cluster = {column: float(row[column]) for column in numbers}
        except ValueError:
            fail(f"{path} cluster row {number}: a value is not a number")
        for layer in LAYERS:
            if cluster[f"{layer}_free"] != cluster[f"{layer}_capacity"] - cluster[f"{layer}_usage"]:
                fail(f"{path} cluster row {number}: {layer} free tracks are not capacity less usage")
        cluster["cluster"] = row["cluster"]
        clusters.append(cluster)
    if not clusters:
        fail(f"{path} has a header but no clusters")
    return comments, notes, directions, clusters


def main():
    parser = argparse.ArgumentParser(description="free routing tracks around each spare cluster against an ask")
    parser.add_argument("room", help="table written by flow/spare_room.tcl")
    parser.add_argument("--ask", type=int, required=True,
                        help="free tracks asked for in each direction, summed over the 3 x 3 gcells")
    parser.add_argument("--summary", help="reStructuredText summary to write")
    args = parser.parse_args()
    if args.ask < 0:
        fail("--ask must not be negative")

    print(f"spare_room: reading {args.room}", flush=True)
    comments, notes, directions, clusters = read_room(args.room)
    for comment in comments:
        print(f"spare_room: {comment}")
    groups = {direction: [layer for layer in LAYERS if directions[layer] == direction] for direction in DIRECTIONS}
    print(f"spare_room: horizontal {' + '.join(groups['horizontal'])}, vertical {' + '.join(groups['vertical'])}, "
          f"ask {args.ask} free tracks in each")

    # Sum the free tracks of each direction
    below = []
    for cluster in clusters:
        for direction in DIRECTIONS:
            cluster[direction] = sum(cluster[f"{layer}_free"] for layer in groups[direction])
        cluster["short"] = [direction for direction in DIRECTIONS if cluster[direction] < args.ask]
        if cluster["short"]:
            below.append(cluster)

    # Print the table
    header = ["cluster", "x um", "y um", "gcell"] + [f"{layer} free" for layer in LAYERS] + \
             ["horizontal", "vertical", "status"]
    table = []
    for cluster in clusters:
        status = "below: " + ", ".join(cluster["short"]) if cluster["short"] else "ok"
        if cluster["gcells"] < 9:
            status += f" ({cluster['gcells']:.0f} gcells at the die edge)"
        table.append([cluster["cluster"], f"{cluster['x_um']:.1f}", f"{cluster['y_um']:.1f}",
                      f"({cluster['gcell_x']:.0f}, {cluster['gcell_y']:.0f})"]
                     + [f"{cluster[f'{layer}_free']:.0f}" for layer in LAYERS]
                     + [f"{cluster['horizontal']:.0f}", f"{cluster['vertical']:.0f}", status])
    widths = [max(len(row[index]) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Write the summary and name the clusters below the ask
    if args.summary:
        with open(args.summary, "w") as stream:
            stream.write("Spare cluster routing room\n==========================\n\n")
            text = (f"Free tracks of the global route in ``{notes['database']}``, in the gcell of each spare "
                    f"cluster's centre and its eight neighbours, summed over those gcells. The router counts "
                    f"blockages and its reserve for the detailed router as usage, so these tracks are left "
                    f"beyond the reserve. Horizontal is {' + '.join(groups['horizontal'])} and vertical is "
                    f"{' + '.join(groups['vertical'])}. The ask is {args.ask} free tracks in each direction. "
                    f"Clusters below it: {len(below)} of {len(clusters)}. The whole layout has "
                    f"{notes['over_capacity']} gcells over their adjusted capacity on all layers.")
            stream.write(textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False) + "\n\n")
            stream.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [header] + table:
                stream.write(f"   * - {row[0]}\n")
                for cell in row[1:]:
                    stream.write(f"     - {cell}\n")
        print(f"spare_room: wrote {args.summary}")

    for cluster in below:
        print(f"spare_room: {cluster['cluster']} below the ask: horizontal {cluster['horizontal']:.0f}, "
              f"vertical {cluster['vertical']:.0f}")
    print(f"spare_room: {len(below)} of {len(clusters)} clusters below the ask of {args.ask} free tracks")


if __name__ == "__main__":
    main()
