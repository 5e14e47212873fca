#!/usr/bin/env python3
# Block abstract check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

TOP = "iwan_wpd"
SENSOR = "tsense"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDDTS": "POWER"}
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
CONTROL = re.compile(r'^(clk|aclk|sens_clk|rst_n|aresetn|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$')

# Interfaces with their side and pin count, as the specification's floorplan places them
INTERFACES = [(f"core{k} link", re.compile(rf'^core{k}_'), "north" if k < 4 else "south", 503) for k in range(8)] + [
    ("rasterizer", re.compile(r'^ras_'), "west", 195),
    ("AXI4-Lite", re.compile(r'^axi_'), "west", 106),
    ("clocks, resets and test", CONTROL, "west", 39),
    ("blend", re.compile(r'^blend_'), "east", 579),
]


def edge_of(rect, width, height, tolerance=1e-3):
    """The die edge that a pin shape touches, or None."""
    sides = []
    if rect[0] <= tolerance:
        sides.append("west")
    if rect[2] >= width - tolerance:
        sides.append("east")
    if rect[1] <= tolerance:
        sides.append("south")
    if rect[3] >= height - tolerance:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def covered_area(rects, window):
    """Area of the window that the union of the rectangles covers."""
    clipped = []
    for rect in rects:
        box = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        length = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def sensor_rect(def_path, library):
    """The sensor's footprint in microns, from the routed layout's placement."""
    design = files.Design(library)
    files.progress(f"reading the placement of {def_path}")
    section = None
    for words, _line in files.statements(def_path):
        if words == ["END", "COMPONENTS"]:
            break
        if section is None:
            section = design.read_header(words)
        elif words and words[0] == "-":
            design.read_component(words)
    found = [item for item in design.components.values() if item.master == SENSOR]
    if len(found) != 1:
        raise files.CheckError(f"{def_path} places {len(found)} instances of {SENSOR}, not one")
    sensor = found[0]
    box = files.placed_rect((0, 0, library.macros[SENSOR].width, library.macros[SENSOR].height),
                            library.macros[SENSOR], sensor.orient, (sensor.x, sensor.y), design.units)
    return tuple(value / design.units for value in box), design.die


def main():
    parser = argparse.ArgumentParser(description="Check the block's LEF abstract against the planned pins and keep-outs.")
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout, for the die and the sensor")
    parser.add_argument("--tech", help="technology LEF (default: the platform's)")
    parser.add_argument("--sensor-lef", help="the sensor's LEF (default: views/tsense.lef)")
    arguments = parser.parse_args()

    defaults = files.default_lefs()
    library = files.read_library([arguments.tech or defaults[0], arguments.sensor_lef or defaults[-1], arguments.lef])
    if TOP not in library.macros:
        raise files.CheckError(f"{arguments.lef} has no macro {TOP}")
    block = library.macros[TOP]
    sensor, die = sensor_rect(arguments.def_path, library)
    report = files.Report()

    # Outline against the routed die
    die_size = ((die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000)
    files.progress(f"abstract {block.width} x {block.height} um, routed die {die_size[0]} x {die_size[1]} um")
    if abs(block.width - die_size[0]) > 1e-3 or abs(block.height - die_size[1]) > 1e-3:
        report.add("outline", "MISS", f"{block.width} x {block.height} um against the die's {die_size[0]} x {die_size[1]} um")
    else:
        report.add("outline", "PASS", f"{block.width} x {block.height} um, the routed die")

    # Signal pins by interface, side and layer
    signals = {name: pin for name, pin in block.pins.items() if pin.use not in ("POWER", "GROUND")}
    unplanned = sorted(name for name in signals if not any(pattern.match(name) for _, pattern, _, _ in INTERFACES))
    if unplanned:
        report.add("pins of no interface", "MISS", f"{len(unplanned)} pins, such as {', '.join(unplanned[:4])}")
    spans = {}
    for label, pattern, side, count in INTERFACES:
        names = [name for name in signals if pattern.match(name)]
        wrong = []
        for name in names:
            shapes = signals[name].shapes
            places = {(edge_of(rect, block.width, block.height), layer) for layer, rect in shapes}
            if not shapes or any(edge != side or layer not in EDGE_LAYERS[side] for edge, layer in places):
                wrong.append(f"{name} on {sorted(places, key=str)}")
                continue
            spans.setdefault(side, []).append((label, min(rect[0] for _, rect in shapes), max(rect[2] for _, rect in shapes)))
        problems = []
        if len(names) != count:
            problems.append(f"{len(names)} pins, planned {count}")
        if wrong:
            problems.append(f"{len(wrong)} off the {side} edge or its layers, such as {'; '.join(wrong[:2])}")
        if problems:
            report.add(f"{label} pins", "MISS", ", ".join(problems))
        else:
            report.add(f"{label} pins", "PASS", f"{count} pins on the {side} edge, on {' and '.join(sorted(EDGE_LAYERS[side]))}")

    # Core links in order from west to east on their edge
    for side, first in (("north", 0), ("south", 4)):
        links = [(label, low, high) for label, low, high in spans.get(side, []) if label.startswith("core")]
        merged = {}
        for label, low, high in links:
            old = merged.get(label, (low, high))
            merged[label] = (min(old[0], low), max(old[1], high))
        ordered = [merged.get(f"core{k} link") for k in range(first, first + 4)]
        if None in ordered or any(ordered[k][1] > ordered[k + 1][0] for k in range(3)):
            report.add(f"{side} link order", "MISS", f"links {first} to {first + 3} do not follow each other from west to east: {ordered}")
        else:
            report.add(f"{side} link order", "PASS", f"links {first} to {first + 3} side by side from west to east")

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = block.pins.get(name)
        if pin is None or pin.use != use or not pin.shapes:
            report.add(f"supply {name}", "MISS", "missing, without shapes or of the wrong use")
        else:
            layers = sorted({layer for layer, _ in pin.shapes})
            report.add(f"supply {name}", "PASS", f"{use.lower()} pin with {len(pin.shapes)} shapes on {', '.join(layers)}")

    # Obstructions over the whole block and over the sensor on every signal layer
    outline = (0.0, 0.0, block.width, block.height)
    for label, window in (("block", outline), ("sensor", sensor)):
        area = (window[2] - window[0]) * (window[3] - window[1])
        open_layers = []
        for layer in BLOCKED_LAYERS:
            rects = [rect for name, rect in block.obstructions if name == layer]
            share = covered_area(rects, window) / area
            if share < 1 - 1e-6:
                open_layers.append(f"{layer} {100 * share:.2f}%")
        where = "the outline" if label == "block" else f"the sensor at ({window[0]:.2f}, {window[1]:.2f})"
        if open_layers:
            report.add(f"obstructions over the {label}", "MISS", f"{where} is only partly blocked: {', '.join(open_layers)}")
        else:
            report.add(f"obstructions over the {label}", "PASS", f"M1 to M7 blocked over {where}")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
