#!/usr/bin/env python3
# Sensor views against the interface

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files
from reset_x import ansi_ports

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ("ss", "tt", "ff")
KIT_LIBRARY = "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib"
TECH_LEF = "asap7_tech_1x_201209.lef"
EXACT = 1e-4
POWER_TOLERANCE = 0.01
# Wire centres exactly at the spacing limit are legal, so the forbidden zones stop half a database unit short
LEGAL_EDGE_UM = 0.0005


# Specification

def sections(path):
    """Lines of each section of a reStructuredText file, by title."""
    with files.open_text(path) as handle:
        lines = handle.read().splitlines()
    found = {}
    title = None
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r'([=\-~^])\1+', underline) and len(underline) >= len(line.rstrip()):
            title = line.strip()
            found[title] = []
            continue
        if title is not None:
            found[title].append(line)
    return found


def list_tables(lines):
    """Rows of each list-table in the lines, every row a list of cell texts."""
    tables = []
    rows = None
    star_indent = None
    for line in lines:
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None or not line.strip():
            continue
        if not line.startswith(" "):
            rows = None
            continue
        indent = len(line) - len(line.lstrip())
        text = line.strip()
        if text.startswith(":") and not rows:
            continue
        if text.startswith("* -") or text == "*":
            star_indent = indent
            rows.append([text[3:].strip()])
        elif rows and indent == star_indent + 2 and (text == "-" or text.startswith("- ")):
            rows[-1].append(text[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
    return tables


def find_table(tables, header, where):
    for rows in tables:
        if rows and [cell.lower() for cell in rows[0][:len(header)]] == header:
            return rows[1:]
    raise files.CheckError(f"{where} has no table headed {', '.join(header)}")


def figure(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise files.CheckError(f"interface, Thermal sensor: cannot read {what} from '{text}'")
    return match


class Specification:
    """The sensor's pins and figures as the interface gives them."""

    def __init__(self, path):
        found = sections(path)
        if "Thermal sensor" not in found:
            raise files.CheckError(f"{path} has no section Thermal sensor")
        lines = found["Thermal sensor"]
        where = "interface, Thermal sensor"
        self.cell = figure(r'sensor ``(\w+)``', " ".join(lines), "the sensor's cell name").group(1)
        tables = list_tables(lines)

        # Read the pin table
        self.pins = {}
        self.supplies = []
        for row in find_table(tables, ["pin", "dir", "width"], where):
            names = re.findall(r'``(\w+)``', row[0])
            direction = {"in": "input", "out": "output", "supply": "supply"}.get(row[1])
            if not names or direction is None:
                raise files.CheckError(f"{where}: cannot read pin row '{' | '.join(row)}'")
            for name in names:
                if direction == "supply":
                    self.supplies.append(name)
                else:
                    self.pins[name] = (direction, int(row[2]))
                    if direction == "input" and "sens_clk" in row[3]:
                        self.clock_pin = name
        if not hasattr(self, "clock_pin"):
            raise files.CheckError(f"{where}: no pin is named as ``sens_clk``")

        # Read the requirements table
        requirement = {row[0].lower(): row[1] for row in find_table(tables, ["item", "requirement"], where)}
        for item in ("outline", "signal pins", "supply pins", "output timing", "conversions", "trims", "supply",
                     "routing keep-out"):
            if item not in requirement:
                raise files.CheckError(f"{where}: the requirements have no row '{item}'")
        outline = figure(r'([\d.]+)\s*x\s*([\d.]+)\s*um', requirement["outline"], "the outline")
        self.width, self.height = float(outline.group(1)), float(outline.group(2))
        self.signal_layer = figure(r'\b(M\d+)\b', requirement["signal pins"], "the signal pin layer").group(1)
        self.edge = figure(r'\b(north|south|east|west) edge', requirement["signal pins"], "the pin edge").group(1)
        self.strip = float(figure(r'strip ([\d.]+) um wide', requirement["signal pins"], "the access strip").group(1))
        self.supply_layer = figure(r'\b(M\d+)\b', requirement["supply pins"], "the supply pin layer").group(1)
        timing = requirement["output timing"]
        launch = figure(r'(rising|falling) edge of ``(\w+)``', timing, "the launching edge")
        self.launch_edge, launch_pin = launch.group(1), launch.group(2)
        if launch_pin != self.clock_pin:
            raise files.CheckError(f"{where}: outputs launched by {launch_pin}, but {self.clock_pin} is sens_clk")
        self.outputs = [name for name in re.findall(r'``(\w+)``', timing) if name != launch_pin]
        self.max_delay_ns = float(figure(r'at most ([\d.]+) ns', timing, "the clock-to-output").group(1))
        self.min_interval = int(figure(r'(\d+) sensor clocks', requirement["conversions"], "the conversion spacing").group(1))
        self.static = re.findall(r'``(\w+)``', requirement["trims"])
        if "static" not in requirement["trims"] or not self.static:
            raise files.CheckError(f"{where}: the trims row names no static pin")
        supply = requirement["supply"]
        self.power_mw = float(figure(r'([\d.]+) mW', supply, "the supply power").group(1))
        self.power_pin = figure(r'from ``(\w+)``', supply, "the supply pin").group(1)
        figure(r'core voltage', supply, "the supply voltage")
        grounds = [name for name in self.supplies if name != self.power_pin]
        if self.power_pin not in self.supplies or len(grounds) != 1:
            raise files.CheckError(f"{where}: supplies {self.supplies} do not hold {self.power_pin} and one ground")
        self.ground_pin = grounds[0]
        blocked = figure(r'M(\d+) to M(\d+)', requirement["routing keep-out"], "the blocked layers")
        self.blocked_layers = [f"M{number}" for number in range(int(blocked.group(1)), int(blocked.group(2)) + 1)]

        # Read the sensor clock's period from the clock table
        clock_lines = found.get("Clocks, resets and test", [])
        period = None
        for row in find_table(list_tables(clock_lines), ["port", "dir", "width"], "interface, Clocks, resets and test"):
            if row[0] == "``sens_clk``":
                period = float(figure(r'([\d.]+) ns', row[-1], "the sensor clock period").group(1))
        if period is None:
            raise files.CheckError("interface, Clocks, resets and test: no row for sens_clk")
        self.period_ns = period

    def bits(self):
        """Every pin bit of the abstract, with its direction."""
        expected = {}
        for name, (direction, width) in self.pins.items():
            for bit in range(width):
                expected[f"{name}[{bit}]" if width > 1 else name] = direction
        for name in self.supplies:
            expected[name] = "supply"
        return expected


# Abstract

def spacing_rules(tech_path):
    """Minimum width, spacing and wide-metal spacing table of each routing layer."""
    rules = {}
    current = None
    in_table = False
    for words in files.Library.lef_lines(tech_path):
        if not words:
            continue
        if current is None:
            if len(words) == 2 and words[0] == "LAYER":
                current = words[1]
                rules[current] = {"width": 0.0, "spacing": 0.0, "table": []}
            continue
        if words == ["END", current]:
            current = None
            in_table = False
            continue
        rule = rules[current]
        if words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "PARALLELRUNLENGTH":
            continue
        elif in_table and words[0] == "WIDTH" and len(words) >= 3:
            rule["table"].append((float(words[1]), float(words[2])))
        else:
            in_table = False
            if words[0] == "WIDTH" and len(words) == 2 and not rule["width"]:
                rule["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and not rule["spacing"]:
                rule["spacing"] = float(words[1])
    return rules


def spacing_to(rule, width):
    spacing = rule["spacing"]
    for least, value in rule["table"]:
        if width >= least - EXACT:
            spacing = max(spacing, value)
    return spacing


def uncovered(region, allowed, covers):
    """Cells of the region that no allowed area and no cover reaches."""
    x0, y0, x1, y1 = region
    xs = {x0, x1}
    ys = {y0, y1}
    for rect in allowed + covers:
        xs.update(value for value in (rect[0], rect[2]) if x0 < value < x1)
        ys.update(value for value in (rect[1], rect[3]) if y0 < value < y1)
    xs = sorted(xs)
    ys = sorted(ys)
    open_cells = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x = (left + right) / 2
            middle_y = (bottom + top) / 2
            if any(rect[0] <= middle_x <= rect[2] and rect[1] <= middle_y <= rect[3] for rect in allowed + covers):
                continue
            open_cells.append((left, bottom, right, top))
    return open_cells


def touches_edge(rect, edge, width, height, depth):
    x0, y0, x1, y1 = rect
    return {"west": x0 <= EXACT and x1 <= depth + EXACT,
            "east": x1 >= width - EXACT and x0 >= width - depth - EXACT,
            "south": y0 <= EXACT and y1 <= depth + EXACT,
            "north": y1 >= height - EXACT and y0 >= height - depth - EXACT}[edge]


def inside(rect, width, height):
    return rect[0] >= -EXACT and rect[1] >= -EXACT and rect[2] <= width + EXACT and rect[3] <= height + EXACT


def check_abstract(spec, lef_path, tech_path, report):
    library = files.Library()
    library.read(tech_path)
    if not library.read(lef_path):
        raise files.CheckError(f"{lef_path} holds no macro")
    macro = library.macros.get(spec.cell)
    if macro is None:
        report.add("abstract outline", "MISS", f"{lef_path} has no macro {spec.cell}, only {', '.join(library.macros)}")
        return
    files.progress(f"abstract {spec.cell}: {macro.kind}, {macro.width} x {macro.height} um, {len(macro.pins)} pins, "
                   f"{len(macro.obstructions)} obstructions")

    # Compare the outline
    if not macro.is_block():
        report.add("abstract outline", "MISS", f"class {macro.kind}, not BLOCK")
    elif abs(macro.width - spec.width) > EXACT or abs(macro.height - spec.height) > EXACT:
        report.add("abstract outline", "MISS", f"{macro.width} x {macro.height} um against {spec.width} x {spec.height} um")
    else:
        report.add("abstract outline", "PASS", f"BLOCK of {macro.width} x {macro.height} um")

    # Compare pin names, directions and uses
    expected = spec.bits()
    faults = [f"missing {name}" for name in expected if name not in macro.pins]
    faults += [f"extra {name}" for name in macro.pins if name not in expected]
    lef_direction = {"input": {"INPUT"}, "output": {"OUTPUT"}, "supply": {"INOUT", "INPUT"}}
    for name, pin in macro.pins.items():
        if name not in expected:
            continue
        if pin.direction not in lef_direction[expected[name]]:
            faults.append(f"{name} is {pin.direction}")
        use = {spec.power_pin: "POWER", spec.ground_pin: "GROUND"}.get(name)
        if use and pin.use != use:
            faults.append(f"{name} has USE {pin.use}, not {use}")
        if not use and pin.use not in ("SIGNAL", "CLOCK"):
            faults.append(f"{name} has USE {pin.use}")
    if faults:
        report.add("abstract pins", "MISS", "; ".join(faults[:8]))
    else:
        report.add("abstract pins", "PASS", f"{len(expected)} pins with the interface's names and directions")

    # Hold signal pins to their layer and edge, supply pins to theirs
    faults = []
    for name, pin in macro.pins.items():
        if name not in expected:
            continue
        if not pin.shapes:
            faults.append(f"{name} has no shape")
        for layer, rect in pin.shapes:
            if expected[name] == "supply":
                if layer != spec.supply_layer:
                    faults.append(f"{name} on {layer}")
                elif not inside(rect, macro.width, macro.height):
                    faults.append(f"{name} reaches outside the outline")
            elif layer != spec.signal_layer:
                faults.append(f"{name} on {layer}")
            elif not touches_edge(rect, spec.edge, macro.width, macro.height, spec.strip):
                faults.append(f"{name} at {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f}, "
                              f"not in the {spec.strip} um strip on the {spec.edge} edge")
            elif not inside(rect, macro.width, macro.height):
                faults.append(f"{name} reaches outside the outline")
    if faults:
        report.add("abstract pin layers", "MISS", "; ".join(faults[:8]))
    else:
        report.add("abstract pin layers", "PASS", f"signal pins on {spec.signal_layer} at the {spec.edge} edge, "
                   f"supply pins on {spec.supply_layer}")

    # Find room for a foreign signal wire over the outline on each blocked layer
    rules = spacing_rules(tech_path)
    strip = {"west": (0.0, 0.0, spec.strip, macro.height),
             "east": (macro.width - spec.strip, 0.0, macro.width, macro.height),
             "south": (0.0, 0.0, macro.width, spec.strip),
             "north": (0.0, macro.height - spec.strip, macro.width, macro.height)}[spec.edge]
    faults = []
    for layer in spec.blocked_layers:
        if layer not in rules or not rules[layer]["width"]:
            raise files.CheckError(f"{tech_path} gives no width for {layer}")
        rule = rules[layer]
        shapes = [rect for shape_layer, rect in macro.obstructions if shape_layer == layer]
        shapes += [rect for pin in macro.pins.values() for shape_layer, rect in pin.shapes if shape_layer == layer]
        covers = []
        for rect in shapes:
            reach = spacing_to(rule, min(rect[2] - rect[0], rect[3] - rect[1])) + rule["width"] / 2 - LEGAL_EDGE_UM
            covers.append((rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach))
        allowed = [strip] if layer == spec.signal_layer else []
        cells = uncovered((0.0, 0.0, macro.width, macro.height), allowed, covers)
        if cells:
            area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells)
            first = cells[0]
            faults.append(f"{layer} has room for a {rule['width']} um wire over {area:.4f} um2, first at "
                          f"x {first[0]:.3f} to {first[2]:.3f}, y {first[1]:.3f} to {first[3]:.3f}")
        files.progress(f"{layer}: {len(shapes)} shapes, width {rule['width']} um, "
                       f"{len(cells)} open cells outside the access strip")
    if faults:
        report.add("abstract routing keep-out", "MISS", "; ".join(faults))
    else:
        report.add("abstract routing keep-out", "PASS", f"no signal wire fits on {spec.blocked_layers[0]} to "
                   f"{spec.blocked_layers[-1]} outside the {spec.strip} um access strip")


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with files.open_text(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise files.CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            arguments = [unquote(value) for value in tokens[index + 2:end] if value != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
        else:
            raise files.CheckError(f"{path}: cannot read Liberty near '{' '.join(tokens[index:index + 6])}'")
    libraries = root.children("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise files.CheckError(f"{path}: not one complete library group")
    return libraries[0]


def unit_scale(text, units, what):
    match = re.fullmatch(r'\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*', text or "")
    if not match or match.group(2) not in units:
        raise files.CheckError(f"cannot read the {what} unit '{text}'")
    return float(match.group(1)) * units[match.group(2)]


def table_values(group):
    values = []
    for arguments in group.complex.get("values", []):
        for argument in arguments:
            values += [float(value) for value in argument.replace(",", " ").split()]
    return values


def kit_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    if not os.path.isfile(path):
        raise files.CheckError(f"missing kit library {path}")
    with opener(path, "rt", errors="replace") as handle:
        for number, line in enumerate(handle):
            match = re.match(r'\s*nom_voltage\s*:\s*([\d.]+)', line)
            if match:
                return float(match.group(1))
            if number > 400:
                break
    raise files.CheckError(f"{path} gives no nom_voltage in its header")


def check_liberty(spec, corner, path, core_voltage, report):
    library = read_liberty(path)
    label = f"liberty {corner}"
    cells = {cell.name(): cell for cell in library.children("cell")}
    files.progress(f"{label}: {os.path.basename(path)}, library {library.name()}, cells {', '.join(cells)}")
    if spec.cell not in cells:
        report.add(f"{label} outline", "MISS", f"no cell {spec.cell}")
        return
    cell = cells[spec.cell]
    types = {group.name(): group for group in library.children("type")}
    time_ns = unit_scale(library.attributes.get("time_unit"), {"ps": 1e-3, "ns": 1.0, "us": 1e3}, "time")
    power_mw = unit_scale(library.attributes.get("leakage_power_unit"),
                          {"fW": 1e-12, "pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0, "W": 1e3}, "leakage power")

    # Compare the area with the outline
    area = float(cell.attributes.get("area", "nan"))
    if abs(area - spec.width * spec.height) > 1e-3:
        report.add(f"{label} outline", "MISS", f"area {area} against {spec.width * spec.height:g} um2")
    else:
        report.add(f"{label} outline", "PASS", f"area {area:g} um2")

    # Compare pins, buses and supply pins
    faults = []
    signals = {}
    for group in cell.children("bus") + cell.children("pin"):
        width = 1
        if group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type", ""))
            if bus_type is None:
                faults.append(f"bus {group.name()} has no known bus_type")
                continue
            width = int(bus_type.attributes.get("bit_width", "0"))
        signals[group.name()] = (group.attributes.get("direction", ""), width, group)
    for name, (direction, width) in spec.pins.items():
        if name not in signals:
            faults.append(f"missing {name}")
        elif signals[name][:2] != (direction, width):
            faults.append(f"{name} is {signals[name][0]} of {signals[name][1]} bits, not {direction} of {width}")
    faults += [f"extra {name}" for name in signals if name not in spec.pins]
    supplies = {group.name(): group.attributes.get("pg_type", "") for group in cell.children("pg_pin")}
    for name, kind in ((spec.power_pin, "primary_power"), (spec.ground_pin, "primary_ground")):
        if supplies.get(name) != kind:
            faults.append(f"pg_pin {name} is {supplies.get(name, 'missing')}, not {kind}")
    faults += [f"extra pg_pin {name}" for name in supplies if name not in spec.supplies]
    if faults:
        report.add(f"{label} pins", "MISS", "; ".join(faults[:8]))
    else:
        report.add(f"{label} pins", "PASS", f"{len(signals)} signal pins and buses, {len(supplies)} supply pins")

    # Hold the outputs to the clock's launching edge and the clock-to-output limit
    faults = []
    worst = 0.0
    if spec.clock_pin in signals and signals[spec.clock_pin][2].attributes.get("clock") != "true":
        faults.append(f"{spec.clock_pin} is not a clock pin")
    timing_type = f"{spec.launch_edge}_edge"
    for name in spec.outputs:
        if name not in signals:
            faults.append(f"no output {name}")
            continue
        arcs = signals[name][2].children("timing")
        if not arcs:
            faults.append(f"{name} has no timing arc")
        for arc in arcs:
            related = arc.attributes.get("related_pin", "")
            if related != spec.clock_pin or arc.attributes.get("timing_type") != timing_type:
                faults.append(f"{name} has an arc from {related} of type {arc.attributes.get('timing_type', 'combinational')}")
                continue
            delays = [value * time_ns for kind in ("cell_rise", "cell_fall") for table in arc.children(kind)
                      for value in table_values(table)]
            if not delays:
                faults.append(f"{name} has no delay table")
                continue
            worst = max(worst, max(delays))
            if max(delays) > spec.max_delay_ns + EXACT:
                faults.append(f"{name} has a clock-to-output of {max(delays):.3f} ns")
    if faults:
        report.add(f"{label} output timing", "MISS", "; ".join(faults[:8]))
    else:
        report.add(f"{label} output timing", "PASS", f"{', '.join(spec.outputs)} launched by the {spec.launch_edge} "
                   f"edge of {spec.clock_pin}, at most {worst:.3f} ns")

    # Keep the static pins free of timing checks
    faults = []
    for name in spec.static:
        if name in signals:
            group = signals[name][2]
            arcs = group.children("timing") + [arc for pin in group.children("pin") for arc in pin.children("timing")]
            faults += [f"{name} has a {arc.attributes.get('timing_type', 'combinational')} arc" for arc in arcs]
        else:
            faults.append(f"no pin {name}")
    for group in cell.children("bus") + cell.children("pin"):
        for arc in group.children("timing"):
            if arc.attributes.get("related_pin", "") in spec.static:
                faults.append(f"{group.name()} has an arc from {arc.attributes['related_pin']}")
    if faults:
        report.add(f"{label} trims", "MISS", "; ".join(faults[:8]))
    else:
        report.add(f"{label} trims", "PASS", f"{', '.join(spec.static)} static, with no timing arc")

    # Compare the supply voltage with the core's and the leakage with the supply power
    faults = []
    voltages = {arguments[0]: float(arguments[1]) for arguments in library.complex.get("voltage_map", [])
                if len(arguments) == 2}
    if spec.power_pin not in voltages:
        faults.append(f"no voltage_map for {spec.power_pin}")
    elif abs(voltages[spec.power_pin] - core_voltage) > 1e-3:
        faults.append(f"{spec.power_pin} at {voltages[spec.power_pin]} V, the core at {core_voltage} V")
    drawn = {}
    for leakage in cell.children("leakage_power"):
        if leakage.attributes.get("when"):
            continue
        pg_pin = leakage.attributes.get("related_pg_pin", "")
        drawn[pg_pin] = drawn.get(pg_pin, 0.0) + float(leakage.attributes.get("value", "0")) * power_mw
    supply_power = drawn.get(spec.power_pin)
    if supply_power is None:
        faults.append(f"no leakage_power on {spec.power_pin}")
    elif abs(supply_power - spec.power_mw) > POWER_TOLERANCE * spec.power_mw:
        faults.append(f"{supply_power:.4f} mW from {spec.power_pin}")
    faults += [f"{value:.4f} mW from {pin or 'no supply pin'}" for pin, value in drawn.items()
               if pin != spec.power_pin and value]
    if "cell_leakage_power" in cell.attributes:
        total = float(cell.attributes["cell_leakage_power"]) * power_mw
        if abs(total - spec.power_mw) > POWER_TOLERANCE * spec.power_mw:
            faults.append(f"cell_leakage_power {total:.4f} mW")
    if faults:
        report.add(f"{label} supply", "MISS", "; ".join(faults[:8]))
    else:
        report.add(f"{label} supply", "PASS", f"{supply_power:.3f} mW from {spec.power_pin} at "
                   f"{voltages[spec.power_pin]} V, the core's voltage at this corner")


# Model

def check_model_pins(spec, model_path, report):
    found = ansi_ports(model_path, spec.cell)
    if not found:
        raise files.CheckError(f"{model_path} has no module {spec.cell} with an ANSI port list")
    ports, widths = found
    faults = [f"missing {name}" for name in spec.pins if name not in ports]
    faults += [f"extra {name}" for name in ports if name not in spec.pins]
    for name, (direction, width) in spec.pins.items():
        if name in ports and (ports[name], widths[name][0]) != (direction, width):
            faults.append(f"{name} is {ports[name]} of {widths[name][0]} bits")
    if faults:
        report.add("model pins", "MISS", "; ".join(faults[:8]))
    else:
        report.add("model pins", "PASS", f"{len(ports)} ports with the interface's names, widths and directions")


def check_model_behaviour(spec, model_path, stimulus_path, simulator, work, timeout, report):
    if not simulator:
        report.add("model behaviour", "NOT CHECKED", "no simulator command given (--sim)")
        return
    for path in (model_path, stimulus_path):
        if not os.path.isfile(path):
            raise files.CheckError(f"missing file {path}")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "sensor_model_figures.svh"), "w") as handle:
        handle.write("// Written by check_sensor_views.py from the interface\n")
        handle.write(f"localparam real PERIOD_NS = {spec.period_ns};\n")
        handle.write(f"localparam real MAX_DELAY_NS = {spec.max_delay_ns};\n")
        handle.write(f"localparam int MIN_INTERVAL = {spec.min_interval};\n")
    file_list = os.path.join(work, "sensor_model.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{work}\n")
        for path in (stimulus_path, model_path, os.path.join(HERE, "sensor_model_tb.sv")):
            handle.write(os.path.abspath(path) + "\n")
    command = simulator.format(filelist=shlex.quote(file_list), top="sensor_model_tb", work=shlex.quote(work))
    files.progress(f"running: {command}")
    try:
        run = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise files.CheckError(f"the simulation ran past {timeout} s")
    log = os.path.join(work, "sensor_model.log")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("sensor model:"):
            files.progress(line)
    passed = [line for line in run.stdout.splitlines() if line.startswith("SENSOR MODEL PASS")]
    if passed and run.returncode == 0:
        report.add("model behaviour", "PASS", passed[0].split(":", 1)[1].strip())
    elif any(line.startswith("SENSOR MODEL FAIL") for line in run.stdout.splitlines()):
        faults = [line.split(":", 1)[1].strip() for line in run.stdout.splitlines() if line.startswith("sensor model:")]
        report.add("model behaviour", "MISS", "; ".join(faults[:4]))
    else:
        raise files.CheckError(f"the simulation gave no result (exit {run.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser(description="Hold the sensor's abstract, Liberty views and model to the interface.")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--lef", default=os.path.join(ROOT, "views", "tsense.lef"))
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH",
                        help="Liberty view of a corner (ss, tt, ff); default views/tsense_CORNER.lib")
    parser.add_argument("--model", default=os.path.join(ROOT, "views", "tsense_model.sv"))
    parser.add_argument("--stimulus", default=os.path.join(ROOT, "tb", "tsense_stim.sv"))
    parser.add_argument("--tech", help="technology LEF (default: the asap7 platform's)")
    parser.add_argument("--kit-lib", action="append", default=[], metavar="CORNER=PATH",
                        help="kit library that gives a corner's core voltage (default: the platform's RVT flops)")
    parser.add_argument("--sim", help="simulator command with {filelist}, {top} and {work}; it must exit non-zero on $error")
    parser.add_argument("--work", default="build/checks/sensor_views")
    parser.add_argument("--pending", help="open items; a listed miss is reported without failing")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    spec = Specification(arguments.spec)
    files.progress(f"interface: {spec.cell} {spec.width} x {spec.height} um, pins {', '.join(spec.pins)}, "
                   f"supplies {', '.join(spec.supplies)}, outputs within {spec.max_delay_ns} ns of the "
                   f"{spec.launch_edge} edge of {spec.clock_pin} ({spec.period_ns} ns), {spec.power_mw} mW")

    libraries = {corner: os.path.join(ROOT, "views", f"tsense_{corner}.lib") for corner in CORNERS}
    kit = {}
    for option, target in ((arguments.lib, libraries), (arguments.kit_lib, kit)):
        for item in option:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise files.CheckError(f"expected CORNER=PATH with a corner of {', '.join(CORNERS)}, got '{item}'")
            target[corner] = path
    for corner in CORNERS:
        if corner not in kit:
            kit[corner] = os.path.join(files.platform_dir(), "lib", "NLDM", KIT_LIBRARY.format(corner.upper()))
    tech = arguments.tech or os.path.join(files.platform_dir(), "lef", TECH_LEF)

    report = files.Report()
    check_abstract(spec, arguments.lef, tech, report)
    for corner in CORNERS:
        check_liberty(spec, corner, libraries[corner], kit_voltage(kit[corner]), report)
    check_model_pins(spec, arguments.model, report)
    check_model_behaviour(spec, arguments.model, arguments.stimulus, arguments.sim, os.path.abspath(arguments.work),
                          arguments.timeout, report)
    return report.finish("check_sensor_views", arguments.pending)


if __name__ == "__main__":
    files.run(main)
