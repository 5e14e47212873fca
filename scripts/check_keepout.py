#!/usr/bin/env python3
# Sensor keep-out check

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HALO_UM = 4.0
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5")
PIN_ALLOWANCE_UM = 0.05
# Pin access strip along the sensor's west edge, in its own frame, where its own nets may reach their pins
ACCESS_STRIP_UM = 0.24


def find_sensor(design, master):
    sensors = design.instances_of(master)
    if len(sensors) != 1:
        raise files.CheckError(f"expected one instance of {master}, found {len(sensors)}")
    sensor = sensors[0]
    if not sensor.status:
        raise files.CheckError(f"sensor {sensor.name} is not placed")
    return sensor


def placement_keepout(design, sensor, report, halo_um=HALO_UM):
    """No standard cell, taps and fill included, within the halo around the sensor."""
    footprint = design.footprint(sensor)
    zone = files.bloat(footprint, round(halo_um * design.units))
    intruders = []
    for component in design.components.values():
        if component is sensor or not component.status:
            continue
        macro = design.master(component)
        if not macro.is_core():
            continue
        if files.overlap(design.footprint(component), zone):
            intruders.append(component.name)
    files.progress(f"sensor {sensor.name} at ({design.microns(footprint[0]):.3f}, "
                   f"{design.microns(footprint[1]):.3f}) {sensor.orient}, halo {halo_um} um")
    if intruders:
        report.add("placement halo", "MISS",
                   f"{len(intruders)} cells within {halo_um} um of the sensor, such as {', '.join(intruders[:5])}")
    else:
        report.add("placement halo", "PASS", f"no standard cell within {halo_um} um of {sensor.name}")


def sensor_pin_areas(design, sensor):
    """Each net's allowed area on each layer inside the footprint: the sensor pins it connects to."""
    macro = design.master(sensor)
    allowance = round(PIN_ALLOWANCE_UM * design.units)
    areas = {}
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance != sensor.name or pin not in macro.pins:
                continue
            for layer, rect in macro.pins[pin].shapes:
                placed = files.placed_rect(rect, macro, sensor.orient, (sensor.x, sensor.y), design.units)
                areas.setdefault((net.name, layer), []).append(files.bloat(placed, allowance))
    return areas


def access_strip(design, sensor):
    """The pin access strip along the sensor's west edge, placed with the sensor."""
    macro = design.master(sensor)
    return files.placed_rect((0.0, 0.0, ACCESS_STRIP_UM, macro.height), macro, sensor.orient,
                             (sensor.x, sensor.y), design.units)


def sensor_nets(design, sensor):
    """Names of the nets that reach a pin of the sensor."""
    return {net.name for net in design.nets.values()
            if any(instance == sensor.name for instance, _pin in net.connections)}


def routing_keepout(path, library, master, report, halo_um=HALO_UM):
    """Read a routed DEF, check the halo, then every signal shape on M1 to M5 over the sensor."""
    shapes = []
    counts = {"signal": 0}

    def collect(net, use, special, layer, rect):
        if use in ("POWER", "GROUND"):
            return
        counts["signal"] += 1
        if layer in BLOCKED_LAYERS:
            shapes.append((net, layer, rect))

    design = files.Design(library).read(path, wire_visitor=collect)
    sensor = find_sensor(design, master)
    placement_keepout(design, sensor, report, halo_um)
    if counts["signal"] == 0:
        raise files.CheckError(f"{path} holds no signal wiring: give the routed DEF")
    files.progress(f"{counts['signal']} signal shapes, {len(shapes)} on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")
    footprint = design.footprint(sensor)
    areas = sensor_pin_areas(design, sensor)
    strip = access_strip(design, sensor)
    own_nets = sensor_nets(design, sensor)
    intrusions = []
    for net, layer, rect in shapes:
        if not files.overlap(rect, footprint):
            continue
        clipped = (max(rect[0], footprint[0]), max(rect[1], footprint[1]),
                   min(rect[2], footprint[2]), min(rect[3], footprint[3]))
        if any(files.inside(clipped, area) for area in areas.get((net, layer), [])):
            continue
        if net in own_nets and files.inside(clipped, strip):
            continue
        intrusions.append((net, layer, rect))
    if intrusions:
        examples = ", ".join(f"{net} on {layer} at ({design.microns(rect[0]):.3f}, {design.microns(rect[1]):.3f})"
                             for net, layer, rect in intrusions[:5])
        report.add("routing over sensor", "MISS", f"{len(intrusions)} signal shapes over the sensor: {examples}")
    else:
        report.add("routing over sensor", "PASS",
                   f"no signal wiring on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} over {sensor.name} beyond its pins and "
                   f"their access strip")
    return design


def main():
    parser = argparse.ArgumentParser(description="Hold a routed DEF to the sensor's placement halo and routing keep-out.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then cell and macro LEFs (default: the platform's and views/tsense.lef)")
    parser.add_argument("--master", default="tsense")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="placement halo in um")
    arguments = parser.parse_args()
    library = files.read_library(arguments.lef or files.default_lefs())
    report = files.Report()
    routing_keepout(arguments.def_file, library, arguments.master, report, arguments.halo)
    return report.finish()


if __name__ == "__main__":
    files.run(main)
