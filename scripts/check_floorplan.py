#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files
import check_keepout

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
# Narrowest macro channel that carries both macros' pin nets and the straps, as the specification derives it
CHANNEL_UM = 4.86
EDGE_UM = 2.0
TOP_SIGNAL_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")
CHAINS = 16
CHAIN_CLOCKS = {"clk": 15, "aclk": 1}
COLOR_MACRO = "fakeram_256x64"
POSITION_MACRO = "fakeram7_256x32"
SENSOR = "tsense"
PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP|TAPCELL)')

# Pin sides by port name
PIN_SIDES = [
    (re.compile(r'^core[0-3]_'), "north"),
    (re.compile(r'^core[4-7]_'), "south"),
    (re.compile(r'^(ras_|axi_)'), "west"),
    (re.compile(r'^(clk|aclk|sens_clk|rst_n|aresetn|scan_en|test_mode)$'), "west"),
    (re.compile(r'^(scan_in|scan_out)(\[\d+\])?$'), "west"),
    (re.compile(r'^blend_'), "east"),
]


def core_box(design):
    """Rows and block macros together span the core, since macro rows cut the rows at the core edges."""
    boxes = []
    for words in design.rows:
        site = design.library.sites.get(words[2])
        if site is None:
            raise files.CheckError(f"row {words[1]} uses unknown site {words[2]}")
        x, y = int(words[3]), int(words[4])
        site_width = round(site[0] * design.units)
        site_height = round(site[1] * design.units)
        columns, rows = (int(words[7]), int(words[9])) if "DO" in words else (1, 1)
        step_x = int(words[11]) if "STEP" in words else site_width
        step_y = int(words[12]) if "STEP" in words else site_height
        width = (columns - 1) * step_x + site_width
        height = (rows - 1) * step_y + site_height
        boxes.append((x, y, x + width, y + height))
    for component in design.components.values():
        if component.status and design.master(component).is_block():
            boxes.append(design.footprint(component))
    if not boxes:
        raise files.CheckError("the DEF has no rows, so the core cannot be found")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_utilization(design, settings, core, report, synth_area_um2):
    setting = settings.get("CORE_UTILIZATION", "").strip()
    die_setting = settings.get("DIE_AREA", "").strip()
    core_setting = settings.get("CORE_AREA", "").strip()
    if not setting and die_setting and core_setting:
        report.add("utilization setting", "PASS",
                   f"outline frozen as DIE_AREA = {die_setting}, CORE_AREA = {core_setting}")
    elif not setting:
        report.add("utilization setting", "MISS", "the settings give neither CORE_UTILIZATION nor DIE_AREA and CORE_AREA")
    elif abs(float(setting) - UTILIZATION_PCT) > 1e-6:
        report.add("utilization setting", "MISS", f"CORE_UTILIZATION is {setting}, the target is {UTILIZATION_PCT:g}")
    else:
        report.add("utilization setting", "PASS", f"CORE_UTILIZATION = {setting}")

    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        macro = design.master(component)
        if macro.is_block():
            macro_area += macro.width * macro.height
        elif macro.is_core() and not PHYSICAL_ONLY.match(component.master):
            cell_area += macro.width * macro.height
    core_um2 = area_of(core) / design.units ** 2
    placed = 100.0 * (cell_area + macro_area) / core_um2
    files.progress(f"core {core_um2:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    if synth_area_um2 is not None:
        start = 100.0 * synth_area_um2 / core_um2
        # A frozen outline holds the netlist to the target as a ceiling; a set utilization sizes the core about it
        if not setting and die_setting and core_setting:
            if start > UTILIZATION_PCT:
                report.add("starting utilization", "MISS",
                           f"{start:.1f}% of the frozen core from the synthesized netlist, above the {UTILIZATION_PCT:g}% target")
            else:
                report.add("starting utilization", "PASS",
                           f"{start:.1f}% of the frozen core from the synthesized netlist, at most {UTILIZATION_PCT:g}% "
                           f"(placed {placed:.1f}%)")
        elif abs(start - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            report.add("starting utilization", "MISS",
                       f"{start:.1f}% of the core from the synthesized netlist, target {UTILIZATION_PCT:g}%")
        else:
            report.add("starting utilization", "PASS",
                       f"{start:.1f}% of the core from the synthesized netlist (placed {placed:.1f}%)")
    elif placed < UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:
        report.add("starting utilization", "MISS",
                   f"placed cells and macros fill {placed:.1f}% of the core, below the {UTILIZATION_PCT:g}% start")
    else:
        report.add("starting utilization", "PASS",
                   f"placed cells and macros fill {placed:.1f}%, at or above the {UTILIZATION_PCT:g}% start")


def synthesized_area(path, library):
    netlist = files.Netlist().read(path)
    total = 0.0
    for name, (master, _pins) in netlist.instances.items():
        macro = library.macros.get(master)
        if macro is None:
            raise files.CheckError(f"no LEF for master {master} of {name}")
        if not PHYSICAL_ONLY.match(master):
            total += macro.width * macro.height
    files.progress(f"synthesized area {total:.0f} um2")
    return total


def check_outline(design, settings, core, report):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    detail = (f"die {design.microns(width):.3f} x {design.microns(height):.3f} um, {ratio:.3f}:1 "
              f"(core {core_ratio:.3f}:1)")
    if abs(ratio - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        report.add("outline", "MISS", detail + f", target {ASPECT:g}:1")
    else:
        report.add("outline", "PASS", detail)
    setting = settings.get("CORE_ASPECT_RATIO", "").strip()
    if setting and abs(float(setting) - 1.0 / ASPECT) > 0.01:
        report.add("aspect setting", "MISS", f"CORE_ASPECT_RATIO is {setting}, height over width must be {1.0 / ASPECT:g}")


def side_of(design, rect):
    die = design.die
    center_x = (rect[0] + rect[2]) / 2
    center_y = (rect[1] + rect[3]) / 2
    distances = {
        "west": center_x - die[0], "east": die[2] - center_x,
        "south": center_y - die[1], "north": die[3] - center_y,
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def check_pin_sides(design, report):
    wrong = []
    unplanned = []
    counts = {}
    edge = EDGE_UM * design.units
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        planned = next((side for pattern, side in PIN_SIDES if pattern.match(pin.name)), None)
        if planned is None:
            unplanned.append(pin.name)
            continue
        rect = design.pin_rect(pin)
        if rect is None:
            wrong.append(f"{pin.name} not placed")
            continue
        side, distance = side_of(design, rect)
        if side != planned or distance > edge:
            wrong.append(f"{pin.name} on {side} ({design.microns(distance):.2f} um in), planned {planned}")
        counts[side] = counts.get(side, 0) + 1
    summary = ", ".join(f"{side} {counts[side]}" for side in sorted(counts))
    if unplanned:
        report.add("pin sides", "MISS", f"{len(unplanned)} pins have no planned side, such as {', '.join(unplanned[:5])}")
    if wrong:
        report.add("pin sides", "MISS", f"{len(wrong)} pins off their side: {'; '.join(wrong[:5])}")
    if not unplanned and not wrong:
        report.add("pin sides", "PASS", f"every signal pin on its planned edge ({summary})")


def pin_side_of_macro(design, component):
    """The edge of a placed macro that its signal pins lie on."""
    macro = design.master(component)
    boxes = [files.placed_rect(rect, macro, component.orient, (component.x, component.y), design.units)
             for pin in macro.pins.values() if pin.use in ("SIGNAL", "CLOCK") for _layer, rect in pin.shapes]
    footprint = design.footprint(component)
    center_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    return "west" if center_x - footprint[0] < footprint[2] - center_x else "east"


def check_macros(design, core, report):
    north_edge = core[3] - EDGE_UM * design.units
    south_edge = core[1] + EDGE_UM * design.units
    rows = {"north": [], "south": [], "centre": []}
    colors = design.instances_of(COLOR_MACRO)
    positions = design.instances_of(POSITION_MACRO)
    if not colors:
        raise files.CheckError(f"no {COLOR_MACRO} instances in the DEF")
    for component in colors + positions:
        box = design.footprint(component)
        if box[3] >= north_edge:
            rows["north"].append(component)
        elif box[1] <= south_edge:
            rows["south"].append(component)
        else:
            rows["centre"].append(component)
    problems = []

    # Color macros pair up in each row, left one mirrored, pins facing the channel between them
    for row, upright, flipped in (("north", "N", "FN"), ("south", "FS", "S")):
        members = sorted((component for component in rows[row] if component.master == COLOR_MACRO),
                         key=lambda component: component.x)
        if len(members) % 2:
            problems.append(f"{row} row holds an odd number ({len(members)}) of color macros")
        for left, right in zip(members[0::2], members[1::2]):
            if left.orient != flipped or right.orient != upright:
                problems.append(f"{left.name} {left.orient} and {right.name} {right.orient} in the {row} row, "
                                f"planned {flipped} and {upright}")
                continue
            if pin_side_of_macro(design, left) != "east" or pin_side_of_macro(design, right) != "west":
                problems.append(f"{left.name} and {right.name} do not face each other")
            channel = design.microns(design.footprint(right)[0] - design.footprint(left)[2])
            if channel < CHANNEL_UM - 0.01:
                problems.append(f"channel between {left.name} and {right.name} is {channel:.2f} um")
    centre_colors = [component.name for component in rows["centre"] if component.master == COLOR_MACRO]
    if centre_colors:
        problems.append(f"color macros outside the rows: {', '.join(centre_colors[:4])}")

    # Position macros face the centre band wherever a row holds them
    for component in positions:
        if component in rows["north"] and component.orient not in ("N", "FN"):
            problems.append(f"{component.name} is {component.orient} in the north row")
        if component in rows["south"] and component.orient not in ("S", "FS"):
            problems.append(f"{component.name} is {component.orient} in the south row")
    placement = ", ".join(f"{len(rows[row])} {row}" for row in rows)
    if problems:
        shown = "; ".join(problems[:5]).replace("\\", "")
        report.add("macro orientation", "MISS", f"{len(problems)} problems: {shown}")
    else:
        report.add("macro orientation", "PASS",
                   f"{len(colors)} color and {len(positions)} position macros ({placement}), pins facing their channels")

    sensors = design.instances_of(SENSOR)
    if len(sensors) == 1 and sensors[0].status:
        sensor = sensors[0]
        box = design.footprint(sensor)
        fraction = (box[0] + box[2]) / 2 / (design.die[2] - design.die[0])
        if pin_side_of_macro(design, sensor) != "west":
            report.add("sensor pins", "MISS", f"{sensor.name} is {sensor.orient}, so its pins face east")
        elif box[3] >= north_edge or box[1] <= south_edge:
            report.add("sensor pins", "MISS", f"{sensor.name} lies in a macro row, not in the centre band")
        else:
            report.add("sensor pins", "PASS", f"{sensor.name} {sensor.orient} in the centre band at "
                                              f"{100 * fraction:.0f}% of the width, pins facing west")


def check_layers(design, settings, platform_settings, report):
    library = design.library
    top_allowed = library.layer_number(TOP_SIGNAL_LAYER)
    setting = settings.get("MAX_ROUTING_LAYER") or platform_settings.get("MAX_ROUTING_LAYER")
    source = "settings" if settings.get("MAX_ROUTING_LAYER") else "platform default"
    problems = []
    if not setting:
        problems.append("no MAX_ROUTING_LAYER in the settings or the platform")
    elif library.layer_number(setting) is None or library.layer_number(setting) > top_allowed:
        problems.append(f"MAX_ROUTING_LAYER is {setting} ({source})")
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, _rect in pin.shapes:
            number = library.layer_number(layer)
            if number is None or number > top_allowed:
                problems.append(f"pin {pin.name} on {layer}")
                break
    high = [layer for layer in design.signal_layers if layer in POWER_ONLY_LAYERS or
            (library.layer_number(layer) or 0) > top_allowed]
    if high:
        problems.append(f"signal wiring on {', '.join(sorted(high))}")
    for net, use in design.special_use.items():
        if use not in ("POWER", "GROUND"):
            layers = design.special_layers.get(net, set()) & set(POWER_ONLY_LAYERS)
            if layers:
                problems.append(f"special net {net} ({use}) on {', '.join(sorted(layers))}")
    power = sorted({layer for net, layers in design.special_layers.items()
                    if design.special_use.get(net) in ("POWER", "GROUND") for layer in layers
                    if layer in POWER_ONLY_LAYERS})
    if problems:
        report.add("routing layers", "MISS", "; ".join(problems[:5]))
    else:
        report.add("routing layers", "PASS",
                   f"signals up to {setting} ({source}), power on {', '.join(power) or 'no'} of {', '.join(POWER_ONLY_LAYERS)}")


def check_chains(design, report, excluded):
    graph = files.Graph.from_def(design)
    scan_flops = [name for name, master in graph.masters.items() if files.SCAN_FLOP.match(master)]
    chains = files.trace_chains(graph, CHAINS)
    stitched = [chain for chain in chains if chain.flops]
    if not stitched:
        report.add("scan chains", "NOT CHECKED",
                   f"no scan input reaches a scan flop ({len(scan_flops)} scan flops), so the chains are not stitched yet")
        return None
    problems = []
    clock_cache = {}
    clock_counts = {}
    on_chain = set()
    for chain in chains:
        if chain.problem:
            problems.append(f"chain {chain.index}: {chain.problem}")
            continue
        if chain.scan_out != f"scan_out[{chain.index}]":
            problems.append(f"chain {chain.index} ends at {chain.scan_out}")
        clocks = {}
        for flop in chain.flops:
            root = graph.clock_root(graph.pin_net.get((flop, "CLK")), clock_cache)
            clocks[root] = clocks.get(root, 0) + 1
        on_chain.update(chain.flops)
        if len(clocks) != 1:
            problems.append(f"chain {chain.index} mixes clocks {clocks}")
            continue
        clock = next(iter(clocks))
        clock_counts[clock] = clock_counts.get(clock, 0) + 1
        files.progress(f"chain {chain.index}: {len(chain.flops)} flops on {clock}, "
                       f"{'inverting' if chain.inversions % 2 else 'non-inverting'}")
    if clock_counts != CHAIN_CLOCKS and not problems:
        problems.append(f"chains per clock {clock_counts}, planned {CHAIN_CLOCKS}")
    missing = [flop for flop in files.all_flops(graph)
               if flop not in on_chain and not any(pattern.search(flop) for pattern in excluded)]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {', '.join(missing[:4])}")
    if problems:
        report.add("scan chains", "MISS", "; ".join(problems[:6]))
    else:
        lengths = [len(chain.flops) for chain in chains]
        report.add("scan chains", "PASS", f"{CHAINS} chains ({clock_counts}), {min(lengths)} to {max(lengths)} flops, "
                                          f"{len(on_chain)} flops in all")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings file (make syntax)")
    parser.add_argument("--routed", help="routed DEF, to check the routing keep-out over the sensor too")
    parser.add_argument("--synth", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--exclude", nargs="*", default=[], help="regular expressions of flops left off the chains")
    parser.add_argument("--pending", help="pending file; a miss listed there as check_floorplan/ITEM is reported and not failed")
    arguments = parser.parse_args()

    settings = files.read_settings(arguments.settings)
    platform_settings = files.read_settings(os.path.join(files.platform_dir(), "config.mk"))
    files.progress(f"settings: {len(settings)} variables from {arguments.settings}")
    library = files.read_library(arguments.lef or files.default_lefs())
    design = files.Design(library).read(arguments.def_file)
    report = files.Report()

    core = core_box(design)
    synth_area = synthesized_area(arguments.synth, library) if arguments.synth else None
    check_utilization(design, settings, core, report, synth_area)
    check_outline(design, settings, core, report)
    if arguments.routed:
        check_keepout.routing_keepout(arguments.routed, library, SENSOR, report)
    else:
        check_keepout.placement_keepout(design, check_keepout.find_sensor(design, SENSOR), report)
        files.progress("routing over the sensor is checked on the routed DEF (--routed, or check_keepout.py)")
    check_pin_sides(design, report)
    check_macros(design, core, report)
    check_layers(design, settings, platform_settings, report)
    check_chains(design, report, [re.compile(pattern) for pattern in arguments.exclude])
    return report.finish("check_floorplan", arguments.pending)


if __name__ == "__main__":
    files.run(main)
