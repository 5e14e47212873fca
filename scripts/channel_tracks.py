#!/usr/bin/env python3
# Macro channel track use

import argparse
import collections
import re
import sys

MACRO_SIZES = {"fakeram_256x64": (16720, 42000), "fakeram7_256x32": (8360, 42000)}
PITCH = {"M3": 36, "M5": 48, "M7": 64}
WIRE = {"M3": 18, "M5": 24, "M7": 32}
SPACING = {"M3": 18, "M5": 24, "M7": 32}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(fakeram_256x64|fakeram7_256x32)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def find_channels(macros):
    """Gaps under 10 um between macros of one type in one row, with the row edge that faces the band."""
    rows = collections.defaultdict(list)
    for master, x, y in macros:
        rows[(master, y)].append((x, x + MACRO_SIZES[master][0]))
    channels = []
    for (master, y), spans in sorted(rows.items()):
        spans.sort()
        for left, right in zip(spans, spans[1:]):
            if 0 < right[0] - left[1] < 10000:
                height = MACRO_SIZES[master][1]
                channels.append({"master": master, "x0": left[1], "x1": right[0],
                                 "mouth": y if y > height else y + height})
    return channels


def vertical_segments(line, special):
    """Vertical wire pieces of M3, M5 and M7 on one DEF routing line, as (layer, x, y0, y1, width)."""
    pattern = r"(M[357])\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[^)]*\)\s*)+)" if special else r"(M[357])\s+((?:\(\s*[^)]*\)\s*)+)"
    for match in re.finditer(pattern, line):
        layer = match.group(1)
        width = int(match.group(2)) if special else WIRE[layer]
        points = POINT.findall(match.group(3) if special else match.group(2))
        if len(points) < 2:
            continue
        x0, y0 = int(points[0][0]), int(points[0][1])
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        if x0 == x1 and y0 != y1:
            yield layer, x0, min(y0, y1), max(y0, y1), width


def main():
    parser = argparse.ArgumentParser(description="vertical tracks used and left free at each macro channel's mouth")
    parser.add_argument("def_file")
    args = parser.parse_args()

    macros, channels, section = [], None, None
    used = collections.defaultdict(lambda: collections.defaultdict(set))
    straps = collections.defaultdict(list)
    print(f"channel_tracks: reading {args.def_file}", flush=True)
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section, channels = None, find_channels(macros)
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    macros.append((match.group(2), int(match.group(3)), int(match.group(4))))
            elif section in ("special", "nets"):
                for layer, x, y0, y1, width in vertical_segments(line, section == "special"):
                    for index, channel in enumerate(channels):
                        if not y0 <= channel["mouth"] <= y1:
                            continue
                        if section == "special" and channel["x0"] - width < x < channel["x1"] + width:
                            straps[index].append((layer, x, width))
                        elif section == "nets" and channel["x0"] <= x <= channel["x1"]:
                            used[index][layer].add(x)
    if not channels:
        print("channel_tracks: no macro channels found", file=sys.stderr)
        return 2

    # Count the free tracks beside the straps and the tracks that wires use at the mouth
    print(f"{'channel x (um)':>15} {'width':>6} {'mouth':>6}  " + "  ".join(f"{layer} used/free" for layer in PITCH) + "  total used/free")
    for index, channel in enumerate(channels):
        free = {}
        for layer in PITCH:
            count = 0
            x = channel["x0"] + WIRE[layer] // 2 + SPACING[layer]
            while x + WIRE[layer] // 2 + SPACING[layer] <= channel["x1"]:
                clear = WIRE[layer] // 2 + SPACING[layer]
                if not any(abs(x - strap_x) < strap_width // 2 + clear for strap_layer, strap_x, strap_width in straps[index]
                           if strap_layer == layer):
                    count += 1
                x += PITCH[layer]
            free[layer] = count
        cells = "  ".join(f"{len(used[index][layer]):>5}/{free[layer]:<6}" for layer in PITCH)
        total_used = sum(len(used[index][layer]) for layer in PITCH)
        print(f"{channel['x0'] / 1000:>15.3f} {(channel['x1'] - channel['x0']) / 1000:>6.2f} {channel['mouth'] / 1000:>6.1f}  "
              f"{cells}  {total_used:>5}/{sum(free.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
