#!/usr/bin/env python3
# Timing view against flat routed timing

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HERE = os.path.dirname(os.path.abspath(__file__))
INTERFACES = ["ras_"] + [f"core{k}_" for k in range(8)] + ["blend_", "axi_", "scan_"]
# Limits on the view minus flat slack in ps, derived in Iwan-WPD integration notes, Timing views
LATE_BETTER_PS = 20.0
EARLY_BETTER_PS = 8.0
WORSE_PS = 30.0
EARLY_KINDS = {"hold", "early", "min"}
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
BIT = re.compile(r'^(.*)\[(\d+)\]$')


def read_view(path):
    """Pins of the view's cell: direction, taken from its bus where it has none, and the (related pin, timing type) of each arc."""
    pins = {}
    cell = None
    depth = 0
    bus = None
    current = None
    related = None
    with files.open_text(path) as handle:
        for line in handle:
            match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                if cell is not None:
                    raise files.CheckError(f"{path} holds more than one cell")
                cell = match.group(1)
            elif re.match(r'^\s*bus\s*\(', line):
                bus = {"depth": depth, "direction": None}
            elif PIN.match(line):
                current = pins.setdefault(PIN.match(line).group(1), {"direction": None, "arcs": set(), "depth": depth})
                if bus is not None and current["direction"] is None:
                    current["direction"] = bus["direction"]
            else:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.groups()
                    if key == "direction" and current is None and bus is not None:
                        bus["direction"] = value
                    elif key == "direction" and current is not None:
                        current["direction"] = value
                    elif key == "related_pin":
                        related = value
                    elif current is not None and related is not None:
                        current["arcs"].add((related, value))
                        related = None
            depth += line.count("{") - line.count("}")
            if current is not None and depth <= current["depth"]:
                current = None
            if bus is not None and depth <= bus["depth"]:
                bus = None
    if cell is None or not pins:
        raise files.CheckError(f"{path} holds no cell with pins")
    undirected = [name for name, pin in pins.items() if pin["direction"] is None]
    if undirected:
        raise files.CheckError(f"{path}: pins without a direction, such as {undirected[0]}")
    return cell, pins


def clock_of(pin):
    """The clock that a pin's checks or clock-to-output arcs relate to."""
    kinds = ("setup_rising", "hold_rising") if pin["direction"] == "input" else ("rising_edge", "falling_edge")
    clocks = sorted({related for related, kind in pin["arcs"] if kind in kinds})
    return clocks[0] if clocks else None


def sample(names, prefixes):
    """Every scalar port of each interface and the lowest, middle and highest bit of each bus."""
    chosen = []
    for prefix in prefixes:
        buses = {}
        for name in names:
            if not name.startswith(prefix):
                continue
            match = BIT.match(name)
            if match:
                buses.setdefault(match.group(1), []).append(int(match.group(2)))
            else:
                chosen.append(name)
        for bus, bits in sorted(buses.items()):
            bits.sort()
            chosen += [f"{bus}[{bit}]" for bit in sorted({bits[0], bits[len(bits) // 2], bits[-1]})]
    return chosen


def write_wrapper(path, cell, pins, top):
    """A top that holds one instance of the view, with every pin on a port of its name."""
    groups = {}
    for name, pin in pins.items():
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            groups[base]["bits"].append(bit)
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"  {base}" for base in groups) + ");")
    for base, group in groups.items():
        bits = group["bits"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {group['direction']} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in groups)
    lines += [f"  {cell} u_view (\n{connections});", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_tool(command, environment, log, timeout):
    files.progress(f"running {' '.join(command[:1])} for {environment['PORTS_ROLE']}, log {log}")
    run = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True, timeout=timeout)
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.isfile(environment["PORTS_RESULT"]):
        raise files.CheckError(f"the {environment['PORTS_ROLE']} timing run failed (exit {run.returncode}), see {log}")


def read_result(path):
    ports = {}
    through = {}
    test_only = set()
    clocks = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "clocks":
                clocks = words[1:]
            elif words[0] == "port":
                ports[words[1]] = [None if value == "none" else float(value) for value in words[2:4]]
            elif words[0] == "through":
                through[(words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "test_through":
                test_only.add((words[1], words[2]))
            else:
                raise files.CheckError(f"{path}: cannot parse '{line.strip()}'")
    return clocks, ports, through, test_only


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing view with flat timing of the routed block at one corner.")
    parser.add_argument("view", help="the block's Liberty view of one corner")
    parser.add_argument("--design", required=True, help="routed DEF, or a netlist")
    parser.add_argument("--spef", help="parasitics of the routed block")
    parser.add_argument("--sdc", required=True, help="the constraints the view was written from, without port drivers")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--lefs", nargs="*", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--top", default="iwan_wpd")
    parser.add_argument("--interfaces", nargs="+", default=INTERFACES, help="port name prefixes of the sampled interfaces")
    parser.add_argument("--constant", nargs="*", default=["scan_en", "test_mode"],
                        help="ports held by case analysis in the view's mode, which carry no arc")
    parser.add_argument("--scan-enable", default="scan_en 0", help="scan enable port and its value in the view's mode")
    parser.add_argument("--test-mode", default="test_mode 1", help="test mode port and its value outside the view's mode")
    parser.add_argument("--late-better", type=float, default=LATE_BETTER_PS,
                        help="ps by which the view may read more setup or late-arrival slack than flat timing")
    parser.add_argument("--early-better", type=float, default=EARLY_BETTER_PS,
                        help="ps by which the view may read more hold or early-arrival slack than flat timing")
    parser.add_argument("--worse", type=float, default=WORSE_PS, help="ps by which the view may read less slack than flat timing")
    parser.add_argument("--work", default="build/checks/views/timing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for path in [arguments.view, arguments.design, arguments.sdc, *arguments.libs] + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise files.CheckError(f"missing file {path}")
    with open(arguments.sdc) as handle:
        constraints = handle.read()
    load = re.search(r'^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]', constraints, re.M)
    if not load:
        raise files.CheckError(f"{arguments.sdc} sets no load on all outputs")

    # The view's arcs carry no derate and its checks do, so the view is derated as the constraints derate every cell
    derates = os.path.join(work, "view_derates.sdc")
    with open(derates, "w") as handle:
        handle.write("\n".join(re.findall(r'^\s*set_timing_derate\s+-(?:early|late)\s+[0-9.]+\s+-cell_delay\s*$', constraints, re.M)) + "\n")

    # Choose the ports and the clock of each from the view
    cell, pins = read_view(arguments.view)
    clocks = {name: clock_of(pin) for name, pin in pins.items()}
    related = {related for pin in pins.values() for related, kind in pin["arcs"] if not kind.startswith("combinational")}
    chosen = [name for name in sample(sorted(pins), arguments.interfaces) if name not in arguments.constant and name not in related]
    report = files.Report()
    bare = [name for name in chosen if not pins[name]["arcs"]]
    missing = [prefix for prefix in arguments.interfaces if not any(name.startswith(prefix) for name in chosen)]
    if bare or missing:
        report.add("sampled ports in the view", "MISS", f"without checks or arcs: {', '.join(bare[:6])}; "
                                                         f"interfaces without ports: {', '.join(missing)}")
    files.progress(f"{cell}: {len(pins)} pins, {len(chosen)} sampled over {len(arguments.interfaces)} interfaces, load {load.group(1)} fF")
    samples = os.path.join(work, "ports.txt")
    with open(samples, "w") as handle:
        for name, pin in sorted(pins.items()):
            if name in related or pin["direction"] not in ("input", "output"):
                continue
            clock = clocks[name] or next(iter(sorted(clock for clock in clocks.values() if clock)), None)
            handle.write(f"{name} {pin['direction']} {clock} {int(name in chosen and clocks[name] is not None)}\n")

    # Time the flat block and the view under the same port conditions
    common = {"PORTS_SAMPLES": samples, "PORTS_LOAD": load.group(1), "PORTS_THREADS": str(arguments.threads)}
    flat = dict(common, PORTS_ROLE="flat", PORTS_RESULT=os.path.join(work, "flat.txt"), PORTS_DESIGN=os.path.abspath(arguments.design),
                PORTS_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "", PORTS_SDC=os.path.abspath(arguments.sdc),
                PORTS_LIBS=" ".join(arguments.libs), PORTS_LEFS=" ".join(arguments.lefs or files.default_lefs()),
                PORTS_TOP=arguments.top, PORTS_SCAN_ENABLE=arguments.scan_enable, PORTS_TEST_MODE=arguments.test_mode)
    run_tool(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit", os.path.join(HERE, "timing_ports.tcl")],
             flat, os.path.join(work, "flat.log"), arguments.timeout)
    clock_list, flat_ports, flat_through, test_pairs = read_result(flat["PORTS_RESULT"])
    wrapper = os.path.join(work, "view_top.v")
    write_wrapper(wrapper, cell, pins, "view_top")
    view = dict(common, PORTS_ROLE="view", PORTS_RESULT=os.path.join(work, "view.txt"), PORTS_WRAPPER=wrapper,
                PORTS_TOP="view_top", PORTS_LIBS=os.path.abspath(arguments.view), PORTS_CLOCKS=" ".join(clock_list),
                PORTS_DERATES=derates)
    run_tool(["sta", "-no_init", "-exit", os.path.join(HERE, "timing_ports.tcl")], view, os.path.join(work, "view.log"),
             arguments.timeout)
    _, view_ports, view_through, _ = read_result(view["PORTS_RESULT"])

    # Judge the slack differences of one group of checks against the limits
    def beyond(row):
        difference, _, kind = row
        if difference > 0:
            return difference > (arguments.early_better if kind in EARLY_KINDS else arguments.late_better)
        return -difference > arguments.worse

    def judge(label, rows):
        over = [row for row in rows if beyond(row)]
        better = max(rows)
        worse = min(rows)
        text = (f"{len(rows)} checks, view minus flat from {worse[0]:+.2f} ps ({worse[1]} {worse[2]}) "
                f"to {better[0]:+.2f} ps ({better[1]} {better[2]})")
        if over:
            report.add(label, "MISS", f"{text}; {len(over)} beyond the limits, such as {over[0][1]} {over[0][2]} {over[0][0]:+.2f} ps")
        else:
            report.add(label, "PASS", text)

    # Compare each sampled port's slacks, by interface
    differences = []
    for prefix in arguments.interfaces:
        rows = []
        absent = []
        for name in chosen:
            if not name.startswith(prefix) or clocks[name] is None:
                continue
            kinds = ("setup", "hold") if pins[name]["direction"] == "input" else ("late", "early")
            for kind, flat_slack, view_slack in zip(kinds, flat_ports.get(name, [None, None]), view_ports.get(name, [None, None])):
                if flat_slack is None or view_slack is None:
                    absent.append(f"{name} {kind} (flat {flat_slack}, view {view_slack})")
                    continue
                rows.append((view_slack - flat_slack, name, kind))
        differences += rows
        if absent:
            report.add(f"{prefix}* timing", "MISS", f"{len(absent)} checks found on one side only: {'; '.join(absent[:3])}")
        elif not rows:
            report.add(f"{prefix}* timing", "MISS", "no sampled check")
        else:
            judge(f"{prefix}* timing", rows)

    # Input-to-output paths: the same pairs in both, with the same slack
    pairs = sorted(set(flat_through) | set(view_through))
    only_flat = [pair for pair in pairs if pair not in view_through]
    only_view = [pair for pair in pairs if pair not in flat_through]
    if only_flat or only_view:
        shown = lambda found: ", ".join(f"{pair[1]} to {pair[2]} ({pair[0]})" for pair in found[:3])
        report.add("input-to-output arcs", "MISS", f"{len(only_flat)} only in the flat block ({shown(only_flat)}), "
                                                  f"{len(only_view)} only in the view ({shown(only_view)})")
    elif pairs:
        names = sorted({f"{pair[1]} to {pair[2]}" for pair in pairs})
        files.progress(f"input-to-output arcs in both: {', '.join(names)}")
        rows = [(view_through[pair] - flat_through[pair], f"{pair[1]} to {pair[2]}", pair[0]) for pair in pairs]
        differences += rows
        judge("input-to-output arcs", rows)
    else:
        report.add("input-to-output arcs", "PASS", "none in the flat block or the view")
    # Arcs that test mode alone opens are left out of a functional view, by design
    if arguments.test_mode:
        extra = sorted(test_pairs - {(pair[1], pair[2]) for pair in flat_through})
        text = ", ".join(f"{start} to {end}" for start, end in extra[:4]) + (" ..." if len(extra) > 4 else "")
        report.add("input-to-output arcs of test mode", "PASS", f"{len(extra)} that only {arguments.test_mode.split()[0]} "
                                                               f"opens, which the functional view leaves out{': ' + text if extra else ''}")
    if differences:
        files.progress(f"over all {len(differences)} checks the view reads from {min(differences)[0]:+.2f} ps "
                       f"to {max(differences)[0]:+.2f} ps against flat timing")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
