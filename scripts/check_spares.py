#!/usr/bin/env python3
# Spare cell check

import argparse
import os
import re
import sys
import time
import traceback
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HEADER = ["instance", "master", "cluster", "kind", "x_um", "y_um", "orient", "clock", "chain", "pins"]
KINDS = ("flop", "gate", "tie")
CLOCKS = ("clk", "aclk")
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
PLACED = ("FIXED", "PLACED")
TIE_OUTPUTS = {"TIELO": "L", "TIEHI": "H"}
VALUES_BY_KIND = {
    "flop": {"tie", "open", "scan_en", "scan", "clock"},
    "gate": {"tie", "open"},
    "tie": {"tie_output", "open"},
}
REQUIRED_BY_KIND = {"flop": {"scan_en", "scan", "clock"}, "gate": set(), "tie": {"tie_output"}}
SCAN_FLOP = re.compile(r'^SDFH')
CLOCK_GATE = re.compile(r'^ICG')
INVERTER = re.compile(r'^(INV|CKINV)')
BUFFER = re.compile(r'^(BUF|CKBUF|HB\d|DLY)')
PRINTED_FAILURES = 50
TRACE_LIMIT = 256


class Failures:
    """Failures printed as they come, up to a cap, and counted."""

    def __init__(self):
        self.count = 0

    def add(self, message):
        self.count += 1
        if self.count <= PRINTED_FAILURES:
            print(f"failure: {message}", flush=True)

    def close(self):
        if self.count > PRINTED_FAILURES:
            print(f"failure: {self.count - PRINTED_FAILURES} more failures not printed", flush=True)


class Stop(Exception):
    """A failure after which nothing further can be checked."""


# Spare-cell map

@dataclass
class Spare:
    name: str
    master: str
    cluster: str
    kind: str
    x_um: Decimal
    y_um: Decimal
    orient: str
    clock: str
    chain: int
    pins: dict = field(default_factory=dict)
    line: int = 0


def parse_pin_value(text):
    """A map pin value as (form, target): tie:<instance>, clock:<instance>, open, scan_en, scan or tie."""
    if text.startswith("tie:") and len(text) > 4:
        return ("tie", text[4:])
    if text.startswith("clock:") and len(text) > 6:
        return ("clock", text[6:])
    if text in ("open", "scan_en", "scan"):
        return (text, None)
    if text == "tie":
        return ("tie_output", None)
    return None


def parse_row(fields, line, failures, where):
    """One map row as a Spare, or None after reporting what is wrong with it."""
    name, master, cluster, kind, x_text, y_text, orient, clock, chain_text, pin_text = fields
    problems = []
    if not re.fullmatch(r'\w+', name or "-"):
        problems.append(f"bad instance name '{name}'")
    if not name.startswith(f"spare_{cluster}_"):
        problems.append(f"instance {name} is not named for cluster {cluster}")
    if kind not in KINDS:
        problems.append(f"unknown kind '{kind}'")
    try:
        x_um = Decimal(x_text)
        y_um = Decimal(y_text)
        if not (x_um.is_finite() and y_um.is_finite()):
            raise InvalidOperation
    except InvalidOperation:
        problems.append(f"bad origin '{x_text}', '{y_text}'")
        x_um = y_um = Decimal(0)
    if orient in ORIENTS:
        orient = ORIENTS[orient]
    elif orient not in ORIENTS.values():
        problems.append(f"unknown orientation '{orient}'")
    chain = None
    if kind == "flop":
        if clock not in CLOCKS:
            problems.append(f"flop clock '{clock}' is not one of {', '.join(CLOCKS)}")
        if re.fullmatch(r'\d+', chain_text):
            chain = int(chain_text)
        else:
            problems.append(f"flop chain '{chain_text}' is not a chain index")
    elif clock != "-" or chain_text != "-":
        problems.append(f"a {kind} has clock '{clock}' and chain '{chain_text}' where '-' is expected")

    # Pin values
    pins = {}
    for token in pin_text.split():
        pin, equals, value = token.partition("=")
        parsed = parse_pin_value(value) if equals and pin else None
        if parsed is None:
            problems.append(f"unknown pin form '{token}'")
            continue
        if pin in pins:
            problems.append(f"pin {pin} given twice")
        if kind in VALUES_BY_KIND and parsed[0] not in VALUES_BY_KIND[kind]:
            problems.append(f"pin form '{token}' does not fit a {kind}")
        pins[pin] = parsed
    if not pins:
        problems.append("no pins")
    forms = {form for form, _target in pins.values()}
    for form in sorted(REQUIRED_BY_KIND.get(kind, set()) - forms):
        problems.append(f"a {kind} needs a pin of form '{'tie' if form == 'tie_output' else form}'")

    for problem in problems:
        failures.add(f"{where}:{line}: {problem}")
    if problems:
        return None
    return Spare(name, master, cluster, kind, x_um, y_um, orient, clock, chain, pins, line)


def read_map(path, failures):
    files.progress(f"reading map {path}")
    if not os.path.isfile(path):
        raise Stop(f"missing map {path}")
    spares = {}
    header = None
    rows = 0
    where = os.path.basename(path)
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\r\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = [part.strip() for part in text.split(",")]
            if header is None:
                if fields != HEADER:
                    failures.add(f"{where}:{number}: expected the header '{','.join(HEADER)}', found '{text[:80]}'")
                    raise Stop("the map has no header")
                header = fields
                continue
            rows += 1
            if len(fields) != len(HEADER):
                failures.add(f"{where}:{number}: {len(fields)} columns where {len(HEADER)} are expected: '{text[:80]}'")
                continue
            spare = parse_row(fields, number, failures, where)
            if spare is None:
                continue
            if spare.name in spares:
                failures.add(f"{where}:{number}: {spare.name} is listed twice")
                continue
            spares[spare.name] = spare
    if header is None or rows == 0:
        raise Stop(f"the map {path} lists no spares")

    # Tie targets within the map
    for spare in spares.values():
        for pin, (form, target) in spare.pins.items():
            if form != "tie":
                continue
            tie = spares.get(target)
            if tie is None or tie.kind != "tie":
                failures.add(f"{where}:{spare.line}: {spare.name}/{pin} is tied by {target}, which is not a tie cell of the map")
            elif tie.cluster != spare.cluster:
                failures.add(f"{where}:{spare.line}: {spare.name}/{pin} is tied by {target} of cluster {tie.cluster}, "
                             f"not of its own cluster {spare.cluster}")
    if failures.count:
        raise Stop("the map has errors, so the layout was not checked")

    files.progress(f"  {len(spares)} spares in {len({spare.cluster for spare in spares.values()})} clusters")
    return spares


# Cell library

@dataclass
class Cell:
    width: float
    height: float
    inputs: list
    outputs: list


def read_cells(paths):
    cells = {}
    for path in paths:
        library = files.Library()
        count = library.read(path)
        files.progress(f"read {path}: {count} macros")
        if count == 0:
            raise Stop(f"{path} holds no macros")
        for name, macro in library.macros.items():
            signal = {pin.name: pin.direction for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")}
            cells[name] = Cell(macro.width, macro.height,
                               [pin for pin, direction in signal.items() if direction == "INPUT"],
                               [pin for pin, direction in signal.items() if direction == "OUTPUT"])
    return cells


# Routed layout

@dataclass
class Component:
    master: str
    status: str
    x: int
    y: int
    orient: str


class Layout:
    """Components, port directions and the pins of every net from one pass over a DEF."""

    def __init__(self):
        self.units = None
        self.components = {}
        self.port_direction = {}
        self.net_pins = {}
        self.pin_net = {}
        self.sections = set()
        self.port = None

    def read(self, path):
        files.progress(f"reading DEF {path}")
        if not os.path.isfile(path):
            raise Stop(f"missing DEF {path}")
        start = time.monotonic()
        section = None
        statement = []
        net = None
        collecting = False
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.lstrip()

                # Net pins, with the wiring skipped
                if section == "NETS":
                    if stripped.startswith("- "):
                        words = stripped.split()
                        net = words[1]
                        self.net_pins[net] = []
                        collecting = self.add_net_pins(net, words, 2, path, number)
                    elif collecting and stripped.startswith("("):
                        collecting = self.add_net_pins(net, stripped.split(), 0, path, number)
                    elif stripped.startswith("END NETS"):
                        section = None
                    else:
                        collecting = False
                    continue

                # Placed components and ports
                if section in ("COMPONENTS", "PINS"):
                    if stripped.startswith(f"END {section}"):
                        if statement:
                            raise Stop(f"{path}:{number}: unfinished statement in {section}")
                        section = None
                        continue
                    if section == "PINS":
                        self.read_port_line(stripped.split(), path, number)
                        continue
                    statement.extend(stripped.split())
                    if statement and statement[-1] == ";":
                        self.read_component(statement, path, number)
                        statement = []
                    continue

                # Headers and sections
                if section is not None:
                    if stripped.startswith(f"END {section}"):
                        section = None
                    continue
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    self.sections.add(section)
                elif words[0] in files.SECTIONS:
                    section = words[0]
        if section is not None:
            raise Stop(f"{path} ends inside its {section} section")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise Stop(f"{path} has no {name} section")
        if self.units is None:
            raise Stop(f"{path} has no UNITS DISTANCE MICRONS")
        files.progress(f"  {os.path.getsize(path) / 1e6:.1f} MB, {len(self.components)} components, "
                       f"{len(self.port_direction)} ports, {len(self.net_pins)} nets, {self.units} units per um, "
                       f"read in {time.monotonic() - start:.1f} s")
        return self

    def add_net_pins(self, net, words, index, path, number):
        """Take '( instance pin )' groups from a line; False once the net's options or end begin."""
        pins = self.net_pins[net]
        count = len(words)
        while index < count:
            word = words[index]
            if word == "(":
                if index + 3 >= count or words[index + 3] != ")":
                    raise Stop(f"{path}:{number}: cannot parse the pins of net {net}")
                instance = words[index + 1]
                pin = words[index + 2]
                key = (None, pin) if instance == "PIN" else (instance, pin)
                pins.append(key)
                self.pin_net[key] = net
                index += 4
            elif word in ("+", ";"):
                return False
            else:
                raise Stop(f"{path}:{number}: cannot parse '{word}' in net {net}")
        return True

    def read_component(self, words, path, number):
        if words[0] != "-" or len(words) < 4:
            raise Stop(f"{path}:{number}: cannot parse component '{' '.join(words[:6])}'")
        status, x, y, orient = "", 0, 0, ""
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    try:
                        x, y = int(words[index + 3]), int(words[index + 4])
                        orient = words[index + 6]
                    except (IndexError, ValueError):
                        raise Stop(f"{path}:{number}: cannot parse the placement of {words[1]}")
                    status = key
                elif key == "UNPLACED":
                    status = key
        self.components[words[1]] = Component(words[2], status, x, y, orient)

    def read_port_line(self, words, path, number):
        if not words:
            return
        if words[0] != "-" and self.port is None:
            raise Stop(f"{path}:{number}: cannot parse port '{' '.join(words[:6])}'")
        if words[0] == "-":
            if len(words) < 2:
                raise Stop(f"{path}:{number}: cannot parse port '{' '.join(words)}'")
            self.port = words[1]
            self.port_direction[self.port] = ""
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                self.port_direction[self.port] = words[index + 1]


# Tracing

class Tracer:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.drivers = {}
        self.roots = {}

    def master(self, instance):
        component = self.layout.components.get(instance)
        return component.master if component else ""

    def single_stage(self, instance):
        """Input and output pin of a cell with one signal input and one output, or None."""
        cell = self.cells.get(self.master(instance))
        if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        return cell.inputs[0], cell.outputs[0]

    def is_output(self, instance, pin):
        if instance is None:
            return self.layout.port_direction.get(pin, "INPUT") == "INPUT"
        cell = self.cells.get(self.master(instance))
        return cell is not None and pin in cell.outputs

    def driver(self, net):
        if net not in self.drivers:
            found = [key for key in self.layout.net_pins.get(net, []) if self.is_output(*key)]
            self.drivers[net] = found[0] if len(found) == 1 else (len(found),)
        return self.drivers[net]

    def trace_up(self, net, stop, buffers_only=False):
        """Walk up from a net through single-stage cells to a port or a driver where stop() holds.

        Returns the driver, the number of inverters passed and, when the walk ends elsewhere, a problem text.
        """
        inversions = 0
        for _ in range(TRACE_LIMIT):
            driver = self.driver(net)
            if len(driver) == 1:
                return None, inversions, f"net {net} has {'no' if driver[0] == 0 else driver[0]} drivers"
            instance, pin = driver
            if stop(instance, pin) or instance is None:
                return driver, inversions, None
            master = self.master(instance)
            stage = self.single_stage(instance)
            if stage and (not buffers_only or BUFFER.match(master) or INVERTER.match(master)):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.layout.pin_net.get((instance, stage[0]))
            else:
                return driver, inversions, f"reaches {instance}/{pin} ({master})"
            if net is None:
                return None, inversions, f"input of {instance} ({master}) is not connected"
        return None, inversions, f"more than {TRACE_LIMIT} stages"

    def clock_root(self, net):
        """The port that clocks a net, through buffers, inverters and clock gates, or a problem text."""
        path = []
        result = None
        for _ in range(TRACE_LIMIT):
            if net in self.roots:
                result = self.roots[net]
                break
            path.append(net)
            driver = self.driver(net)
            if len(driver) == 1:
                result = f"net {net} has {'no' if driver[0] == 0 else driver[0]} drivers"
                break
            instance, pin = driver
            if instance is None:
                result = pin
                break
            master = self.master(instance)
            stage = self.single_stage(instance)
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.layout.pin_net.get((instance, "CLK"))
            elif stage:
                net = self.layout.pin_net.get((instance, stage[0]))
            else:
                result = f"driven by {instance}/{pin} ({master})"
                break
            if net is None:
                result = f"input of {instance} ({master}) is not connected"
                break
        else:
            result = f"more than {TRACE_LIMIT} stages"
        for name in path:
            self.roots[name] = result
        return result

    def scan_targets(self, net, seen):
        """SI pins of scan flops and scan_out ports below a net, through buffers and inverters."""
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.layout.net_pins.get(current, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin))
                    continue
                master = self.master(instance)
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((instance, pin))
                    continue
                stage = self.single_stage(instance)
                if stage and pin == stage[0] and (BUFFER.match(master) or INVERTER.match(master)):
                    frontier.append(self.layout.pin_net.get((instance, stage[1])))
        return found

    def walk_chain(self, index):
        """Flops of chain index in order from scan_in[index] to scan_out[index], and a problem text."""
        flops = []
        net = self.layout.pin_net.get((None, f"scan_in[{index}]"))
        if net is None:
            return flops, f"port scan_in[{index}] is not connected"
        visited = set()
        seen_nets = set()
        while True:
            found = self.scan_targets(net, seen_nets)
            if not found:
                return flops, f"dead end after {len(flops)} flops"
            if len(found) > 1:
                places = ", ".join(f"{instance or 'port'}/{pin}" for instance, pin in found[:4])
                return flops, f"forks after {len(flops)} flops into {places}"
            instance, pin = found[0]
            if instance is None:
                if pin != f"scan_out[{index}]":
                    return flops, f"ends at port {pin} after {len(flops)} flops"
                return flops, None
            if instance in visited:
                return flops, f"loops back to {instance}"
            visited.add(instance)
            flops.append(instance)
            net = self.layout.pin_net.get((instance, "QN"))
            if net is None:
                return flops, f"QN of {instance} is not connected"


# Checks

def check_placement(spares, layout, cells, failures):
    files.progress(f"checking placement of {len(spares)} spares")
    for spare in spares.values():
        component = layout.components.get(spare.name)
        if component is None:
            failures.add(f"{spare.name}: missing from the DEF")
            continue
        if component.master != spare.master:
            failures.add(f"{spare.name}: resized to {component.master}, the map has {spare.master}")
        if spare.master not in cells:
            failures.add(f"{spare.name}: master {spare.master} is in none of the LEF files")
        if component.status not in PLACED:
            failures.add(f"{spare.name}: placement status {component.status or 'none'}, not FIXED or PLACED")
            continue
        x = spare.x_um * layout.units
        y = spare.y_um * layout.units
        if x != x.to_integral_value() or y != y.to_integral_value():
            failures.add(f"{spare.name}: map origin ({spare.x_um}, {spare.y_um}) is off the DEF grid of "
                         f"1/{layout.units} um")
        elif (component.x, component.y) != (int(x), int(y)):
            failures.add(f"{spare.name}: moved to ({component.x / layout.units:.3f}, {component.y / layout.units:.3f}) um, "
                         f"the map has ({spare.x_um}, {spare.y_um})")
        if component.orient != spare.orient:
            failures.add(f"{spare.name}: orientation {component.orient}, the map has {spare.orient}")


def check_pins(spares, layout, cells, tracer, failures):
    files.progress("checking tie and open pins")
    for spare in spares.values():
        component = layout.components.get(spare.name)
        cell = cells.get(spare.master)
        if component is None or component.master != spare.master or cell is None:
            continue

        # Listed pins against the cell
        signal_pins = set(cell.inputs) | set(cell.outputs)
        for pin in sorted(signal_pins - set(spare.pins)):
            failures.add(f"{spare.name}: pin {pin} of {spare.master} is not in the map")
        for pin in sorted(set(spare.pins) - signal_pins):
            failures.add(f"{spare.name}: the map lists pin {pin}, which {spare.master} does not have")

        for pin, (form, target) in sorted(spare.pins.items()):
            if pin not in signal_pins:
                continue
            net = layout.pin_net.get((spare.name, pin))
            if form == "tie":
                check_tie(spare, pin, target, net, spares, layout, tracer, failures)
            elif form == "tie_output":
                check_tie_net(spare, pin, net, spares, layout, failures)
            elif form == "open":
                if pin not in cell.outputs:
                    failures.add(f"{spare.name}/{pin}: listed open but it is not an output")
                elif net is not None and len(layout.net_pins[net]) > 1:
                    others = [f"{instance or 'port'}/{other}" for instance, other in layout.net_pins[net]
                              if (instance, other) != (spare.name, pin)]
                    failures.add(f"{spare.name}/{pin}: open output is connected by net {net} to {', '.join(others[:4])}")


def check_tie(spare, pin, target, net, spares, layout, tracer, failures):
    if net is None:
        failures.add(f"{spare.name}/{pin}: not connected, the map ties it by {target}")
        return
    tie = spares[target]
    tie_output = TIE_OUTPUTS.get(tie.master[:5])
    if tie_output is None:
        failures.add(f"{spare.name}/{pin}: {target} is a {tie.master}, not a TIELO or TIEHI cell")
        return
    driver = tracer.driver(net)
    if driver != (target, tie_output):
        source = f"{driver[0] or 'port'}/{driver[1]}" if len(driver) == 2 else f"{driver[0]} drivers"
        owner = spares.get(driver[0]) if len(driver) == 2 else None
        cluster = f" of cluster {owner.cluster}" if owner else ""
        failures.add(f"{spare.name}/{pin}: net {net} is driven by {source}{cluster}, the map ties it by {target}/{tie_output}")


def check_tie_net(tie, pin, net, spares, layout, failures):
    if pin != TIE_OUTPUTS.get(tie.master[:5]):
        failures.add(f"{tie.name}: pin {pin} is not the tie output of {tie.master}")
        return
    if net is None:
        return
    strangers = [f"{instance or 'port'}/{other}" for instance, other in layout.net_pins[net]
                 if instance not in spares or spares[instance].cluster != tie.cluster]
    if strangers:
        failures.add(f"{tie.name}/{pin}: tie net {net} also reaches {', '.join(strangers[:4])}, "
                     f"outside the spares of cluster {tie.cluster}")


def check_flops(spares, layout, tracer, failures):
    flops = [spare for spare in spares.values() if spare.kind == "flop" and spare.name in layout.components]
    files.progress(f"checking scan enable, clock and chain of {len(flops)} spare flops")
    chains = {}
    for spare in flops:
        for pin, (form, target) in sorted(spare.pins.items()):
            net = layout.pin_net.get((spare.name, pin))
            if form in ("scan_en", "clock") and net is None:
                failures.add(f"{spare.name}/{pin}: not connected")
                continue

            # Scan enable
            if form == "scan_en":
                driver, inversions, problem = tracer.trace_up(net, lambda instance, _pin: instance is None,
                                                              buffers_only=True)
                if problem:
                    failures.add(f"{spare.name}/{pin}: not reached from port scan_en, the path {problem}")
                elif driver != (None, "scan_en"):
                    failures.add(f"{spare.name}/{pin}: reached from port {driver[1]}, not scan_en")
                elif inversions % 2:
                    failures.add(f"{spare.name}/{pin}: reached from scan_en through an odd number of inverters "
                                 f"({inversions})")

            # Clock gate and its clock
            elif form == "clock":
                driver, _inversions, problem = tracer.trace_up(
                    net, lambda instance, other: instance is not None and other == "GCLK")
                if problem:
                    failures.add(f"{spare.name}/{pin}: not clocked from {target}/GCLK, the path {problem}")
                    continue
                if driver != (target, "GCLK"):
                    failures.add(f"{spare.name}/{pin}: clocked from {driver[0] or 'port'}/{driver[1]}, the map has {target}/GCLK")
                    continue
                gate_net = layout.pin_net.get((target, "CLK"))
                root = tracer.clock_root(gate_net) if gate_net else f"{target}/CLK is not connected"
                if root != spare.clock:
                    failures.add(f"{spare.name}/{pin}: gate {target} is clocked from {root}, the map has {spare.clock}")

        # Scan chain
        if spare.chain not in chains:
            flops_on_chain, problem = tracer.walk_chain(spare.chain)
            chains[spare.chain] = (set(flops_on_chain), problem)
            if problem:
                failures.add(f"chain {spare.chain}: {problem}")
            else:
                files.progress(f"  chain {spare.chain}: {len(flops_on_chain)} flops from scan_in[{spare.chain}] "
                               f"to scan_out[{spare.chain}]")
        on_chain, problem = chains[spare.chain]
        if spare.name not in on_chain:
            failures.add(f"{spare.name}: not on chain {spare.chain}"
                         + (" as far as it could be walked" if problem else ""))


def check_reach(spares, layout, tracer, reach_um, failures):
    units = layout.units

    # Cluster centres and their flop clocks
    members = {}
    for spare in spares.values():
        members.setdefault(spare.cluster, []).append(spare)
    centres = {cluster: (float(sum(spare.x_um for spare in group)) / len(group),
                         float(sum(spare.y_um for spare in group)) / len(group))
               for cluster, group in members.items()}
    clusters_by_clock = {}
    for spare in spares.values():
        if spare.kind == "flop":
            clusters_by_clock.setdefault(spare.clock, set()).add(spare.cluster)

    registers = [name for name, component in layout.components.items()
                 if SCAN_FLOP.match(component.master) and name not in spares]
    files.progress(f"checking reach of {len(registers)} registers to {len(centres)} cluster centres")
    if not registers:
        failures.add("the DEF holds no SDFH registers besides the spares")
        return None
    worst = None
    total = 0.0
    counted = 0
    roots = Counter()
    for name in registers:
        component = layout.components[name]
        net = layout.pin_net.get((name, "CLK"))
        root = tracer.clock_root(net) if net else "CLK not connected"
        roots[root] += 1
        if root not in CLOCKS:
            failures.add(f"{name}: clock not traced to clk or aclk ({root})")
            continue
        if root not in clusters_by_clock:
            failures.add(f"{name}: no cluster holds a spare flop on {root}")
            continue
        x = component.x / units
        y = component.y / units
        distance, cluster = min((abs(x - centres[cluster][0]) + abs(y - centres[cluster][1]), cluster)
                                for cluster in clusters_by_clock[root])
        total += distance
        counted += 1
        if worst is None or distance > worst[0]:
            worst = (distance, name, cluster, root)
    files.progress("  registers by clock: " + ", ".join(f"{root} {count}" for root, count in roots.most_common(6)))
    if worst is None:
        return None
    mean = total / counted
    files.progress(f"  worst reach {worst[0]:.2f} um from {worst[1]} ({worst[3]}) to cluster {worst[2]}, "
                   f"mean {mean:.2f} um over {counted} registers, limit {reach_um:g} um")
    if worst[0] > reach_um:
        failures.add(f"reach {worst[0]:.2f} um from {worst[1]} to cluster {worst[2]} exceeds {reach_um:g} um")
    return worst[0], mean


def report_counts(spares, cells):
    by_master = Counter(spare.master for spare in spares.values())
    by_kind = Counter(spare.kind for spare in spares.values())
    area = sum(cells[spare.master].width * cells[spare.master].height
               for spare in spares.values() if spare.master in cells)
    clusters = len({spare.cluster for spare in spares.values()})
    files.progress("spares by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS))
    files.progress("spares by master:")
    for master, count in sorted(by_master.items()):
        files.progress(f"  {master:24s} {count:5d}")
    files.progress(f"{clusters} clusters, spare area {area:.3f} um2")
    return clusters, area


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of the routed block against their map.")
    parser.add_argument("--map", required=True, help="spare-cell map (CSV)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a register to a spare flop cluster")
    arguments = parser.parse_args()

    start = time.monotonic()
    failures = Failures()
    summary = ""
    try:
        spares = read_map(arguments.map, failures)
        cells = read_cells(arguments.lef)
        layout = Layout().read(arguments.def_path)
        tracer = Tracer(layout, cells)
        check_placement(spares, layout, cells, failures)
        check_pins(spares, layout, cells, tracer, failures)
        check_flops(spares, layout, tracer, failures)
        reach = check_reach(spares, layout, tracer, arguments.reach, failures)
        clusters, area = report_counts(spares, cells)
        summary = f"{len(spares)} spares in {clusters} clusters, {area:.3f} um2"
        if reach:
            summary += f", worst reach {reach[0]:.2f} um (limit {arguments.reach:g} um), mean {reach[1]:.2f} um"
    except (Stop, files.CheckError) as error:
        failures.add(str(error))
    except Exception:
        traceback.print_exc()
        failures.add("the check crashed")
    failures.close()

    seconds = time.monotonic() - start
    if failures.count:
        plural = "s" if failures.count > 1 else ""
        print(f"spare check: FAIL {failures.count} failure{plural} in {seconds:.0f} s", flush=True)
        return 1
    print(f"spare check: PASS {summary}, in {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
