#!/usr/bin/env python3
# Bump map tables for the integration notes

import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PAD_UM = 16.0
SENSOR_NET = "VDDTS"
START = ".. Bump tables written by scripts/bump_table.py from signoff/iwan_wpd.sources.toml"
END = ".. End of the bump tables"


def read_sources(path):
    if not os.path.isfile(path):
        raise files.CheckError(f"missing file {path}")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources")
    if not sources:
        raise files.CheckError(f"{path} has no [power] sources")
    return sources


def pads(net, points):
    """Pad centres of one net by row: the feed points of one pad lie within its width at one y."""
    rows = {}
    for point in points:
        if len(point) != 3 or point[0] != "M9":
            raise files.CheckError(f"{net}: cannot read feed point {point}")
        rows.setdefault(round(point[2], 3), []).append(point[1])
    found = {}
    for y, xs in rows.items():
        xs.sort()
        groups = [[xs[0]]]
        for x in xs[1:]:
            if x - groups[-1][0] <= PAD_UM:
                groups[-1].append(x)
            else:
                groups.append([x])
        found[y] = [((group[0] + group[-1]) / 2, group) for group in groups]
    return found


def series(xs):
    """An evenly spaced row as its first x, pitch and the places left out."""
    if len(xs) == 1:
        return f"{xs[0]:.3f}", None
    pitch = round(min(b - a for a, b in zip(xs, xs[1:])), 3)
    steps = [(x - xs[0]) / pitch for x in xs]
    if any(abs(step - round(step)) > 0.01 for step in steps):
        return ", ".join(f"{x:.3f}" for x in xs), None
    indices = {round(step) for step in steps}
    last = max(indices)
    text = f"{xs[0]:.3f} + {pitch:g}i, i = 0 to {last}"
    missing = sorted(set(range(last + 1)) - indices)
    if missing:
        text += ", without i = " + ", ".join(str(index) for index in missing)
    return text, pitch


def place(pitch, y, middle):
    if pitch == 50:
        return "centre band"
    if pitch == 25:
        return "south macro row" if y < middle else "north macro row"
    return "other"


def tables(sources):
    core_rows = []
    counts = {}
    for net, points in sources.items():
        if net == SENSOR_NET:
            continue
        for y, centres in pads(net, points).items():
            core_rows.append((y, net, sorted(centre for centre, _ in centres)))
            counts[net] = counts.get(net, 0) + len(centres)
    if not core_rows or SENSOR_NET not in sources:
        raise files.CheckError(f"the sources need core nets and {SENSOR_NET}")
    middle = (min(row[0] for row in core_rows) + max(row[0] for row in core_rows)) / 2
    lines = [START, "", ".. list-table:: Core bumps", "   :header-rows: 1", "   :widths: 20 10 12 46 12", "",
             "   * - place", "     - net", "     - y (um)", "     - x (um)", "     - bumps"]
    for y, net, xs in sorted(core_rows):
        text, pitch = series(xs)
        lines += [f"   * - {place(pitch, y, middle)}", f"     - ``{net}``", f"     - {y:.3f}", f"     - {text}",
                  f"     - {len(xs)}"]
    lines += ["", "That makes " + " and ".join(f"{count} ``{net}``" for net, count in sorted(counts.items()))
              + " bumps.", ""]

    # Give the sensor's bump a table of its own, with its feed points
    sensor = pads(SENSOR_NET, sources[SENSOR_NET])
    lines += [".. list-table:: Sensor bump", "   :header-rows: 1", "   :widths: 16 16 16 52", "",
              "   * - net", "     - x (um)", "     - y (um)", "     - M9 feed points, x (um)"]
    for y, centres in sorted(sensor.items()):
        for centre, group in centres:
            lines += [f"   * - ``{SENSOR_NET}``", f"     - {centre:.3f}", f"     - {y:.3f}",
                      "     - " + ", ".join(f"{x:.3f}" for x in group)]
    lines += ["", END]
    summary = ", ".join(f"{count} {net}" for net, count in sorted(counts.items()))
    files.progress(f"{len(core_rows)} rows of core bumps ({summary}), "
                   f"{sum(len(centres) for centres in sensor.values())} {SENSOR_NET} bump")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the bump map tables from the sign-off power sources.")
    parser.add_argument("--sources", default=os.path.join(ROOT, "signoff", "iwan_wpd.sources.toml"))
    parser.add_argument("--write", help="document whose bump tables are replaced; without it the tables are printed")
    arguments = parser.parse_args()

    lines = tables(read_sources(arguments.sources))
    if not arguments.write:
        print("\n".join(lines))
        return 0
    with files.open_text(arguments.write) as handle:
        text = handle.read().split("\n")
    if START not in text or END not in text:
        raise files.CheckError(f"{arguments.write} has no bump tables to replace")
    first = text.index(START)
    last = text.index(END)
    text[first:last + 1] = lines
    with open(arguments.write, "w") as handle:
        handle.write("\n".join(text))
    files.progress(f"wrote the bump tables into {arguments.write}")
    return 0


if __name__ == "__main__":
    files.run(main)
