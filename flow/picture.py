#!/usr/bin/env python3
# Layout pictures

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

HERE = os.path.dirname(os.path.abspath(__file__))
LEF_NAMES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
PHYSICAL_ONLY = ("VIA", "FILLER", "TAPCELL", "DECAP")
BACKGROUND = "#000000"
TEXT = "#e0e0e0"
LEGEND_HEIGHT = 14.0
LEGEND_TEXT = 5.0
LEGEND_CHARACTER = 0.85

# Colours of the clock-gate groups, in the order of their sorted names
GROUP_COLOURS = ["#ffe119", "#f58231", "#fabed4", "#dcbeff", "#46c0b0", "#aaffc3", "#e6194b", "#bf5fff",
                 "#3cb44b", "#42d4f4", "#4363d8", "#9a6324", "#808000"]

# Congestion scale from 0 to 100% in steps of 10%, and above 100%
CONGESTION_COLOURS = ["#30123b", "#4662d7", "#36aaf9", "#1ae4b6", "#72fe5e", "#c7ef34", "#fbb938", "#f56918",
                      "#c92903", "#7a0403", "#ffffff"]


def progress(message):
    print(message, flush=True)


class Picture:
    """Shapes on numbered layers, each with a fill, a frame and a pattern, drawn in the order added."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.legend = []

    def add(self, region, fill, frame=None, pattern=0, width=1, label=None):
        number = len(self.styles) + 1
        index = self.layout.layer(db.LayerInfo(number, 0))
        self.top.shapes(index).insert(region)
        self.styles[number] = (fill, frame or fill, pattern, width)
        if label:
            self.legend.append((label, number))
        return number

    def add_text(self, text, x, y):
        number = len(self.styles) + 1
        index = self.layout.layer(db.LayerInfo(number, 0))
        shape = db.DText(text, db.DTrans(x, y))
        shape.size = LEGEND_TEXT
        self.top.shapes(index).insert(shape.to_itype(self.layout.dbu))
        self.styles[number] = (TEXT, TEXT, 1, 1)

    def draw_legend(self, die):
        """Put a swatch and a label for each legend entry below the die, in as many rows as they need."""
        rows = 1
        x = die.left
        for label, number in self.legend:
            swatch = 8.0 if number else 0.0
            span = swatch + LEGEND_CHARACTER * LEGEND_TEXT * len(label) + 8.0
            if x + span > die.right and x > die.left:
                rows += 1
                x = die.left
            y = die.bottom - rows * LEGEND_HEIGHT + 3.0
            if number:
                index = self.layout.layer(db.LayerInfo(number, 0))
                self.top.shapes(index).insert(db.DBox(x, y, x + 6.0, y + 6.0).to_itype(self.layout.dbu))
            self.add_text(label, x + swatch, y + 0.5)
            x += span
        return rows

    def save(self, path, die, width):
        rows = self.draw_legend(die)
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()

        # Style each layer; the layers added later are drawn on top
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            fill, frame, pattern, line_width = self.styles[node.source_layer]
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = line_width
            view.set_layer_properties(iterator, node)
            iterator.next()

        area = db.DBox(die.left, die.bottom - rows * LEGEND_HEIGHT - 2.0, die.right, die.top)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 1, 2, 0, area, False)
        progress(f"wrote {path} ({width} x {height} pixels)")


def read_layout(def_file):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, name) for name in LEF_NAMES] + \
        [os.path.normpath(os.path.join(HERE, "..", "views", "tsense.lef"))]
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = True
    lefdef.net_property_name = "net"

    # Take every cell's shapes from its LEF, since no GDS is read; keep the power wiring on a datatype of its own
    lefdef.macro_resolution_mode = 1
    lefdef.special_routing_datatype = 5
    layout = db.Layout()
    progress(f"reading {def_file}")
    layout.read(def_file, options)
    return layout


def placement(layout):
    """Regions of the standard cells, the macros and the sensor, and the placement blockages."""
    top = layout.top_cell()
    cells, macros, sensor = db.Region(), db.Region(), db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(PHYSICAL_ONLY):
            continue
        if name.startswith("fakeram"):
            macros.insert(inst.bbox())
        elif name == "tsense":
            sensor.insert(inst.bbox())
        else:
            cells.insert(inst.bbox())
    blockage_layer = layout.find_layer(db.LayerInfo("PLACEMENT_BLK"))
    blockages = db.Region(top.begin_shapes_rec(blockage_layer)) if blockage_layer is not None else db.Region()
    if macros.is_empty() or sensor.is_empty() or cells.is_empty():
        sys.exit("ERROR the DEF has no standard cells, macros or sensor")
    progress(f"{cells.count()} standard cells, {macros.count()} macros, {blockages.count()} placement blockages")
    return cells.merged(), macros, sensor, blockages


def routing_layers(layout, datatype):
    """Indexes of the routing layers M1 to M9 with the given datatype (0 for signal wiring, 5 for special)."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == datatype and info.name[:1] == "M" and info.name[1:].isdigit():
            found[info.name] = index
    return found


def microns(layout, box):
    return db.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)


def spare_clusters(layout, map_file):
    """One box around each spare cluster of the map, widened so that it shows at the picture's scale."""
    boxes = {}
    with open(map_file) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            x, y = float(row["x_um"]), float(row["y_um"])
            box = db.DBox(x, y, x + 1.0, y + 0.27)
            boxes[row["cluster"]] = boxes[row["cluster"]] + box if row["cluster"] in boxes else box
    if not boxes:
        sys.exit(f"ERROR no spare cells in {map_file}")
    region = db.Region()
    for box in boxes.values():
        region.insert(box.enlarged(1.5, 1.5).to_itype(layout.dbu))
    progress(f"{len(boxes)} spare clusters from {map_file}")
    return region, len(boxes)


def layout_picture(layout, regions, path, width, spares=None):
    cells, macros, sensor, blockages = regions
    top = layout.top_cell()
    die = top.bbox()
    middle = die.center().y
    rows = db.Region()
    for side in (lambda y: y < middle, lambda y: y >= middle):
        rows.insert(db.Region([polygon for polygon in macros.each() if side(polygon.bbox().center().y)]).bbox())
    signal = routing_layers(layout, 0)
    if "M6" not in signal:
        sys.exit("ERROR the DEF has no M6 signal wiring")
    retire = db.Region(top.begin_shapes_rec(signal["M6"])) & rows
    keepout = blockages.interacting(sensor)
    progress(f"{retire.count()} M6 wire pieces over the macro rows, {keepout.count()} blockage at the sensor")

    picture = Picture(layout.dbu)
    picture.add(db.Region(die), BACKGROUND, "#707070", 1)
    picture.add(cells, "#4f6a8f", label="standard cells")
    picture.add(macros, "#262626")
    picture.add(retire, "#00c8e0", label="M6 over the macro rows")
    picture.add(macros, BACKGROUND, "#c0c0c0", 1, label="macros")
    picture.add(keepout, "#ffd000", "#ffd000", 5, label="sensor keep-out")
    picture.add(sensor, "#ff3b1f", label="sensor")
    if spares:
        picture.add(spares[0], "#ff40ff", label=f"spare clusters ({spares[1]})")
    picture.save(path, microns(layout, die), width)


def short_name(gate):
    """A gate group's name in the legend: bank b for g_cg_bank[b], the rest without u_cg_."""
    match = re.match(r"g_cg_bank\[(\d+)\]", gate)
    return f"bank {match.group(1)}" if match else re.sub(r"^u_cg_", "", gate)


def clock_picture(layout, regions, clock_nets, path, width):
    cells, macros, sensor, _blockages = regions
    groups = {}
    with open(clock_nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"ERROR cannot read '{line.strip()}' in {clock_nets}")
            net, clock, group = words
            groups[net] = group if group != clock else f"{clock} trunk"
    if not groups:
        sys.exit(f"ERROR {clock_nets} lists no clock nets")

    # Gather each group's wiring by the net names on the shapes
    top = layout.top_cell()
    wires = {}
    for index in routing_layers(layout, 0).values():
        for shape in top.shapes(index).each():
            group = groups.get(shape.property("net"))
            if group:
                wires.setdefault(group, db.Region()).insert(shape.polygon)
    missing = sorted(set(groups.values()) - set(wires))
    if missing:
        sys.exit(f"ERROR no wiring found for clock groups {', '.join(missing)}")
    progress(f"{len(groups)} clock nets in {len(wires)} groups")

    picture = Picture(layout.dbu)
    die = top.bbox()
    picture.add(db.Region(die), BACKGROUND, "#707070", 1)
    picture.add(cells, "#27303f")
    picture.add(macros, "#161616", "#5a5a5a")
    picture.add(sensor, "#5a5a5a")
    # Draw the trees of the fine gates that synthesis infers in one colour below the coarse gates' own
    fine = [group for group in wires if group.startswith("clockgate")]
    gates = sorted(group for group in wires
                   if not group.endswith("trunk") and not group.startswith("u_cg_axi") and group not in fine)
    if len(gates) > len(GROUP_COLOURS):
        sys.exit(f"ERROR {len(gates)} clock gate groups, colours for {len(GROUP_COLOURS)}")
    for gate, colour in zip(gates, GROUP_COLOURS):
        picture.add(wires[gate], colour, label=short_name(gate))
    if fine:
        fine_wires = db.Region()
        for group in fine:
            fine_wires += wires[group]
        picture.add(fine_wires, "#9a6324", label=f"{len(fine)} fine gates")
    fixed = [("u_cg_axi", "#f032e6", 1, "aclk"), ("aclk trunk", "#f032e6", 2, None),
             ("sens_clk trunk", "#a0a0a0", 2, "sens_clk"), ("clk trunk", "#ffffff", 3, "clk trunk")]
    for group, colour, line_width, label in fixed:
        if group in wires:
            picture.add(wires[group], colour, width=line_width, label=label)
    picture.save(path, microns(layout, die), width)


def overflow_edges(report):
    """Boxes of the gcell edges over capacity in a congestion report of the global route."""
    edges = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report) as handle:
        for line in handle:
            if "bbox =" not in line:
                continue
            match = pattern.search(line)
            if not match:
                sys.exit(f"ERROR cannot read '{line.strip()}' in {report}")
            edges.append(db.DBox(*(float(item) for item in match.groups())))
    progress(f"{len(edges)} overflow edges in {report}")
    return edges


def congestion_picture(layout, regions, congestion_csv, path, width, overflow=None):
    _cells, macros, sensor, _blockages = regions
    values = {}
    with open(congestion_csv) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"ERROR {congestion_csv} is not a heat map dump")
        for row in reader:
            x0, y0, x1, y1, value = (float(item) for item in row[:5])
            values[(x0, y0, x1, y1)] = value
    if not values:
        sys.exit(f"ERROR {congestion_csv} holds no routing cells")
    progress(f"{len(values)} routing cells, {sum(1 for value in values.values() if value > 100.0)} over 100%")

    # Average each two by two routing cells, so that the straps' pitch does not show as stripes
    size = min(x1 - x0 for x0, _y0, x1, _y1 in values)
    bins = {}
    for (x0, y0, _x1, _y1), value in values.items():
        key = (int(x0 / size + 0.5) // 2, int(y0 / size + 0.5) // 2)
        bins.setdefault(key, []).append(value)
    shades = [db.Region() for _colour in CONGESTION_COLOURS]
    for (i, j), items in bins.items():
        mean = sum(items) / len(items)
        shade = min(int(mean / 10.0), 9) if mean <= 100.0 else 10
        shades[shade].insert(db.DBox(2 * i * size, 2 * j * size, 2 * (i + 1) * size, 2 * (j + 1) * size)
                             .to_itype(layout.dbu))

    picture = Picture(layout.dbu)
    die = layout.top_cell().bbox()
    picture.add(db.Region(die), BACKGROUND, "#707070", 1)
    picture.legend.append(("tracks used (%)", None))
    for shade, (region, colour) in enumerate(zip(shades, CONGESTION_COLOURS)):
        label = f"{10 * shade}" if shade < 10 else "> 100"
        picture.add(region & db.Region(die), colour, label=label)
    picture.add(macros, BACKGROUND, "#ffffff", 1, width=2)
    picture.add(sensor, BACKGROUND, "#ffffff", 1, width=2)

    # Mark each overflow edge of the flow's own route with a ring large enough to see
    if overflow is not None:
        marks = db.Region()
        for edge in overflow:
            centre = edge.center()
            marks.insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5).to_itype(layout.dbu))
        picture.add(marks.merged(), "#ff00ff", "#ff00ff", 1, width=2, label=f"overflow edges ({len(overflow)})")
    picture.save(path, microns(layout, die), width)


def main():
    parser = argparse.ArgumentParser(description="Draw the layout, the clock tree and the congestion map of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--work", required=True, help="folder with clock_nets.txt and congestion.csv from picture.tcl")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--congestion-only", metavar="NAME",
                        help="draw only the congestion map, as NAME in --out, for a DEF without detailed wiring")
    parser.add_argument("--overflow", metavar="REPORT", help="congestion report of the flow's global route to mark")
    parser.add_argument("--spares", metavar="MAP", help="spare-cell map whose clusters the layout picture marks")
    arguments = parser.parse_args()

    inputs = [arguments.def_file] + [os.path.join(arguments.work, name) for name in ("clock_nets.txt", "congestion.csv")]
    if arguments.overflow:
        inputs.append(arguments.overflow)
    if arguments.spares:
        inputs.append(arguments.spares)
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"ERROR missing file {path}")
    os.makedirs(arguments.out, exist_ok=True)
    layout = read_layout(arguments.def_file)
    regions = placement(layout)
    overflow = overflow_edges(arguments.overflow) if arguments.overflow else None
    if arguments.congestion_only:
        congestion_picture(layout, regions, inputs[2], os.path.join(arguments.out, arguments.congestion_only),
                           arguments.width, overflow)
        return
    spares = spare_clusters(layout, arguments.spares) if arguments.spares else None
    layout_picture(layout, regions, os.path.join(arguments.out, "layout.png"), arguments.width, spares)
    clock_picture(layout, regions, inputs[1], os.path.join(arguments.out, "clock_tree.png"), arguments.width)
    congestion_picture(layout, regions, inputs[2], os.path.join(arguments.out, "congestion.png"), arguments.width,
                       overflow)


if __name__ == "__main__":
    main()
