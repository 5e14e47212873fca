#!/usr/bin/env python3
# Standard-cell account

import argparse
import collections
import glob
import gzip
import json
import re
import sys

CELL_NAME = re.compile(r"^(?P<family>.+?)(?P<drive>x\d+\w*)?_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Kinds of added cells, by the name that the flow gives them
ADDED_KINDS = (
    ("tap cells", re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|macro_clock\d*$|aclk_delay\d*$|sens_clk_buffer\d*$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|clone)\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|wire|fanout)\d+$")),
    ("spare cells", re.compile(r"^spare_")),
)
KIND_ORDER = ("synthesized", "tap cells", "port buffers", "clock tree", "hold buffers", "setup repair",
              "slew and load repair", "spare cells", "other")

LEF_DEFAULT = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef"


class AccountError(Exception):
    pass


def fail(message):
    raise AccountError(message)


def split_cell(master):
    """Family, drive and threshold of a kit cell name, or None for a macro."""
    match = CELL_NAME.match(master)
    if not match:
        return None
    return match.group("family"), match.group("drive") or "", VT_NAMES[match.group("vt")]


def added_kind(name, master):
    if master.startswith("TAPCELL"):
        return "tap cells"
    for kind, pattern in ADDED_KINDS:
        if pattern.match(name):
            return kind
    return "other"


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read a gate-level netlist
NETLIST_SKIP = re.compile(r"^(input|output|inout|wire|supply0|supply1|endmodule)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """{instance: (master, {pin: net or [nets]})} of the first module of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    assigns = []
    module_seen = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            if module_seen:
                fail(f"{path}: more than one module; the account reads a flat netlist")
            module_seen = True
            continue
        if NETLIST_SKIP.match(statement):
            continue
        if statement.startswith("assign"):
            assigns.append(statement)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]!r}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [plain(part.strip()) for part in net[1:-1].split(",") if part.strip()]
            else:
                pins[pin] = plain(net)
        if body.strip() and not pins:
            fail(f"{path}: unparsed connections of {name}: {body[:120]!r}")
        instances[plain(name)] = (master, pins)
    if not module_seen or not instances:
        fail(f"{path}: no module with instances")
    return instances, assigns


# Read the components of a DEF
def read_def_components(path):
    """{component: master} from a DEF's COMPONENTS section, checked against its count."""
    components = {}
    declared = None
    inside = False
    opener = gzip.open if path.endswith(".gz") else open
    try:
        handle = opener(path, "rt")
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    fail(f"{path}: unparsed component line: {stripped[:120]!r}")
                components[fields[1].replace("\\", "")] = fields[2]
            elif stripped and not stripped.startswith("+") and not stripped.startswith(";"):
                fail(f"{path}: unparsed line in COMPONENTS: {stripped[:120]!r}")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


# Read cell sizes from the kit's LEF
def read_lef_areas(patterns):
    """{cell: area in um2} from the kit's cell LEF files."""
    paths = sorted({path for pattern in patterns for path in expand(pattern)})
    if not paths:
        fail(f"no LEF file matches {' '.join(patterns)}")
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def expand(pattern):
    match = re.search(r"\{([^}]*)\}", pattern)
    if not match:
        return glob.glob(pattern)
    return [path for choice in match.group(1).split(",")
            for path in expand(pattern[:match.start()] + choice + pattern[match.end():])]


# Count the log's own figures for each kind
LOG_COUNTS = (
    ("tap cells", r"\[INFO TAP-000[45]\] Inserted (\d+)"),
    ("port buffers", r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers"),
    ("clock tree", r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers"),
    ("hold buffers", r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers"),
    ("setup repair", r"\[INFO RSZ-0040\] Inserted (\d+) buffers"),
    ("slew and load repair", r"\[INFO RSZ-0038\] Inserted (\d+) buffers"),
    ("buffers removed", r"\[INFO RSZ-00(?:26|59)\] Removed (\d+) buffers"),
    ("Vt swaps", r"\[INFO RSZ-0051\] Resized \d+ instances: .* (\d+) VT"),
)


def log_counts(folder):
    paths = sorted(glob.glob(f"{folder}/*.log"))
    if not paths:
        fail(f"no flow log in {folder}")
    counts = collections.Counter()
    for path in paths:
        text = open(path).read()
        for kind, pattern in LOG_COUNTS:
            counts[kind] += sum(int(value) for value in re.findall(pattern, text))
    return counts


def account(synth_path, def_path, areas, stages=(), logs=None):
    synthesized, _ = read_netlist(synth_path)
    placed = read_def_components(def_path)
    synth_cells = {name: master for name, (master, _) in synthesized.items() if split_cell(master)}
    missing = sorted({master for master in list(synth_cells.values()) + list(placed.values())
                      if (split_cell(master) or master.startswith("TAPCELL")) and master not in areas})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    rows = collections.OrderedDict((kind, {"cells": 0, "area": 0.0}) for kind in KIND_ORDER)
    changes = collections.Counter()
    fills = 0
    kinds = {}
    for name, master in placed.items():
        if master.startswith(("FILLER", "DECAP")) or master not in areas:
            fills += master.startswith(("FILLER", "DECAP"))
            continue
        kind = "synthesized" if name in synth_cells else added_kind(name, master)
        kinds[name] = kind
        rows[kind]["cells"] += 1
        rows[kind]["area"] += areas[master]
        if kind == "synthesized":
            before, after = split_cell(synth_cells[name]), split_cell(master)
            if before == after:
                changes["kept as synthesized"] += 1
            elif before[0].startswith("DFF") and after[0].startswith("SDF"):
                changes["scan swap"] += 1
            elif before[0] != after[0]:
                changes["other function"] += 1
            elif before[1] != after[1] and before[2] != after[2]:
                changes["resized and Vt swapped"] += 1
            elif before[1] != after[1]:
                changes["resized"] += 1
            else:
                changes["Vt swapped"] += 1
    removed = [name for name in synth_cells if name not in placed]
    vt_counts = collections.Counter()
    for name, kind in kinds.items():
        if kind != "tap cells":
            vt_counts[(kind, split_cell(placed[name])[2])] += 1

    stage_rows = collections.OrderedDict()
    if stages:
        first_seen = {}
        for stage, path in stages:
            for name in read_def_components(path):
                first_seen.setdefault(name, stage)
        for name, kind in kinds.items():
            if kind in ("synthesized", "tap cells"):
                continue
            stage = first_seen.get(name, "final")
            stage_rows.setdefault(kind, collections.Counter())[stage] += 1

    return {
        "synth_cells": len(synth_cells),
        "synth_area": sum(areas[master] for master in synth_cells.values()),
        "removed": len(removed),
        "removed_area": sum(areas[synth_cells[name]] for name in removed),
        "rows": rows,
        "changes": dict(changes),
        "vt": {f"{kind}/{vt}": count for (kind, vt), count in sorted(vt_counts.items())},
        "stages": {kind: dict(counts) for kind, counts in stage_rows.items()},
        "stage_names": [stage for stage, _ in stages],
        "fill_cells": fills,
        "logs": dict(log_counts(logs)) if logs else {},
    }


def print_account(result, out):
    rows = result["rows"]
    placed = sum(row["cells"] for kind, row in rows.items() if kind != "tap cells")
    placed_area = sum(row["area"] for kind, row in rows.items() if kind != "tap cells")
    width = 28
    out.write(f"{'kind':<{width}} {'cells':>8} {'area um2':>10} {'share of growth':>16}\n")
    out.write(f"{'synthesized netlist':<{width}} {result['synth_cells']:>8} {result['synth_area']:>10.1f}\n")
    out.write(f"{'synthesized, removed':<{width}} {-result['removed']:>8} {-result['removed_area']:>10.1f}\n")
    growth = placed - result["synth_cells"]
    for kind, row in rows.items():
        if kind == "synthesized":
            label = "synthesized, kept"
            share = ""
        else:
            label = kind + (" (not placed cells)" if kind == "tap cells" else "")
            share = "" if kind == "tap cells" else f"{100 * row['cells'] / growth:.1f} %"
        out.write(f"{label:<{width}} {row['cells']:>8} {row['area']:>10.1f} {share:>16}\n")
    out.write(f"{'placed cells':<{width}} {placed:>8} {placed_area:>10.1f}\n")
    out.write(f"{'growth':<{width}} {growth:>8} {placed_area - result['synth_area']:>10.1f}\n\n")
    out.write("Synthesized cells kept, by change\n")
    for change, count in sorted(result["changes"].items(), key=lambda item: -item[1]):
        out.write(f"  {change:<30} {count:>8}\n")
    out.write("\nCells by kind and threshold\n")
    for key, count in result["vt"].items():
        out.write(f"  {key:<30} {count:>8}\n")
    if result["stages"]:
        out.write("\nAdded cells by the stage that first holds them\n")
        names = result["stage_names"] + ["final"]
        out.write(f"  {'kind':<24}" + "".join(f"{name:>14}" for name in names) + "\n")
        for kind, counts in result["stages"].items():
            out.write(f"  {kind:<24}" + "".join(f"{counts.get(name, 0):>14}" for name in names) + "\n")
    if result["logs"]:
        out.write("\nThe flow logs' own counts\n")
        for kind, count in result["logs"].items():
            out.write(f"  {kind:<30} {count:>8}\n")


def main():
    parser = argparse.ArgumentParser(description="Count a layout's standard cells by kind against the synthesized netlist.")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", help=f"cell LEF glob (default {LEF_DEFAULT})")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF", help="earlier stage's DEF, in flow order")
    parser.add_argument("--logs", help="flow log folder, for the logs' own counts")
    parser.add_argument("--json", help="write the account here too")
    arguments = parser.parse_args()
    try:
        stages = []
        for item in arguments.stage:
            if "=" not in item:
                fail(f"--stage takes NAME=DEF, not {item}")
            stages.append(tuple(item.split("=", 1)))
        print(f"Reading the cell LEF, {arguments.synth} and {arguments.def_path}", file=sys.stderr)
        areas = read_lef_areas(arguments.lef or [LEF_DEFAULT])
        result = account(arguments.synth, arguments.def_path, areas, stages, arguments.logs)
    except AccountError as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1
    print_account(result, sys.stdout)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
