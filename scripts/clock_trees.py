#!/usr/bin/env python3
# Clock tree figures of a routed layout

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_TCL = os.path.join(ROOT, "scripts", "clock_trees.tcl")
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "aclk", "sens_clk")
CLOCK_KEYS = ("clock", "period", "expected", "reached", "unreached", "untimed", "other_loads", "unannotated_nets",
              "registers", "spread", "macros", "groups", "tree_pins", "worst_pins")
PIN_KINDS = ("buffer", "gate", "register", "macro", "other")
GROUP_KEYS = ("group", "registers", "spread", "macros", "slew", "slew_pin")


def pairs(values, what):
    """NAME=VALUE arguments as a dictionary."""
    result = {}
    for value in values or []:
        name, _, path = value.partition("=")
        if not name or not path:
            raise files.CheckError(f"{what} '{value}' is not NAME=PATH")
        result[name] = path
    return result


def run_session(openroad, def_file, spef, sdc, mode, corner, clocks, work):
    """Run one openroad session for a mode and corner; returns its report's path and exit code."""
    report = os.path.join(work, f"{mode}_{corner}.json")
    log = os.path.join(work, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CLOCK_DEF=def_file, CLOCK_SPEF=spef, CLOCK_SDC=sdc, CLOCK_MODE=mode,
                       CLOCK_CORNER=corner, CLOCK_REPORT=report, CLOCK_CLOCKS=" ".join(clocks))
    files.progress(f"{mode} {corner}: started, log {log}")
    with open(log, "w") as handle:
        code = subprocess.run([openroad, "-no_init", "-threads", "1", "-exit", SESSION_TCL], cwd=ROOT,
                              env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    files.progress(f"{mode} {corner}: finished with exit code {code}")
    return report, code, log


def load_report(path, mode, corner, clocks):
    """Read a session's report and check that it holds every clock with sinks and every figure."""
    if not os.path.isfile(path):
        raise files.CheckError(f"missing report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise files.CheckError(f"{path} is not a clock tree report ({error})")
    if report.get("mode") != mode or report.get("corner") != corner:
        raise files.CheckError(f"{path} is for mode {report.get('mode')} and corner {report.get('corner')}, "
                               f"not {mode} and {corner}")
    found = {}
    for entry in report.get("clocks", []):
        missing = [key for key in CLOCK_KEYS if key not in entry]
        if missing:
            raise files.CheckError(f"{path}: clock {entry.get('clock')} has no {', '.join(missing)}")
        for group in entry["groups"]:
            missing = [key for key in GROUP_KEYS if key not in group]
            if missing:
                raise files.CheckError(f"{path}: group {group.get('group')} of {entry['clock']} has no "
                                       f"{', '.join(missing)}")
        found[entry["clock"]] = entry
    where = f"in mode {mode} at corner {corner}"
    for name in clocks:
        if name not in found:
            raise files.CheckError(f"{path} has no section for clock {name}")
        entry = found[name]
        if entry["registers"][0] + entry["macros"][0] == 0:
            raise files.CheckError(f"clock {name} has no sinks {where}")
        if not entry["groups"]:
            raise files.CheckError(f"{path}: clock {name} has no groups")
        for key, text in (("unreached", "sinks that its tree does not reach through buffers and gates"),
                          ("untimed", "sinks without a clock arrival"),
                          ("unannotated_nets", "tree nets without parasitics")):
            if entry[key]:
                raise files.CheckError(f"clock {name} has {entry[key]} {text} {where}")
        if entry["other_loads"]:
            files.progress(f"note: clock {name} drives {entry['other_loads']} pins that are neither tree cells "
                           f"nor sinks {where}")
    return found


def clock_path_limit(path, variables=None, seen=()):
    """The clock-path transition limit that an SDC file sets, following the files it sources; None if none."""
    variables = {} if variables is None else variables
    if path in seen:
        raise files.CheckError(f"{path} sources itself")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise files.CheckError(f"cannot read {path} ({error})")
    limit = None
    for line in lines:
        words = line.split("#", 1)[0].split()
        if len(words) == 3 and words[0] == "set" and re.fullmatch(r"[0-9.]+", words[2]):
            variables[words[1]] = float(words[2])
        elif words and words[0] == "source":
            names = [word.strip("[]{}\"") for word in words[1:] if word.strip("[]{}\"").endswith(".sdc")]
            if not names:
                continue
            if len(names) > 1:
                raise files.CheckError(f"{path}: cannot follow '{line.strip()}'")
            found = clock_path_limit(os.path.join(os.path.dirname(path), names[0]), variables, (*seen, path))
            limit = found if found is not None else limit
        elif words and words[0] == "set_max_transition" and "-clock_path" in words:
            values = [word for word in words[1:] if not word.startswith("-")]
            value = values[0] if values else ""
            if value.startswith("$") and value[1:] in variables:
                limit = variables[value[1:]]
            elif re.fullmatch(r"[0-9]+(\.[0-9]+)?", value):
                limit = float(value)
            else:
                raise files.CheckError(f"{path}: cannot read the limit of '{line.strip()}'")
    return limit


def load_pins(path, clocks):
    """Every tree pin of a session: clock, group, pin, kind and slew."""
    if not os.path.isfile(path):
        raise files.CheckError(f"missing pin list {path}")
    pins = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in clocks or fields[3] not in PIN_KINDS:
                raise files.CheckError(f"{path}:{line_number}: not a tree pin line: {line.strip()}")
            try:
                slew = float(fields[4])
            except ValueError:
                raise files.CheckError(f"{path}:{line_number}: slew '{fields[4]}' is not a number")
            pins.append((fields[0], fields[1], fields[2], fields[3], slew))
    return pins


def slew_summary(mode, corner, clocks, pins, limit):
    """Check every tree pin of a session against the limit and print the worst ones."""
    counts = {name: 0 for name in clocks}
    for clock, *_rest in pins:
        counts[clock] += 1
    for name, entry in clocks.items():
        if counts.get(name, 0) != entry["tree_pins"] or not counts.get(name):
            raise files.CheckError(f"mode {mode} corner {corner}: the pin list holds {counts.get(name, 0)} pins of "
                                   f"{name}, the report {entry['tree_pins']}")
    over = sorted((pin for pin in pins if pin[4] > limit), key=lambda pin: -pin[4])
    worst = sorted(pins, key=lambda pin: -pin[4])
    kinds = {kind: max((pin[4] for pin in pins if pin[3] == kind), default=None) for kind in PIN_KINDS}
    files.progress(f"  tree pins: {len(pins)}, worst slew {worst[0][4]:.1f} at {worst[0][2]} ({worst[0][3]}), "
                   f"limit {limit:g}, {len(over)} over")
    files.progress("  worst by kind: " + ", ".join(f"{kind} {number(value)}" for kind, value in kinds.items()
                                                    if value is not None))
    for clock, group, pin, kind, slew in (over or worst)[:10]:
        files.progress(f"    {slew:7.1f} {'OVER' if slew > limit else '    '} {clock:8s} {kind:8s} {pin}")
    return {"pins": len(pins), "limit": limit, "over": len(over), "worst": worst[0][4], "worst_pin": worst[0][2],
            "worst_kind": worst[0][3], "worst_by_kind": kinds,
            "worst_pins": [dict(zip(("clock", "group", "pin", "kind", "slew"), pin)) for pin in worst[:20]]}


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def group_rows(clocks):
    """Rows of one mode and corner: each gate group of each clock, then each clock as a whole."""
    rows = []
    for name, entry in clocks.items():
        groups = sorted(entry["groups"], key=lambda group: (group["group"] == "trunk", group["group"]))
        gated = [group for group in groups if group["group"] != "trunk"]
        for group in groups:
            label = f"{name}, above the gates" if group["group"] == "trunk" and gated else \
                    name if group["group"] == "trunk" else f"{name}, {group['group']}"
            rows.append((label, group["registers"], group["spread"], group["macros"], group["slew"]))
        if len(gated) > 1:
            slew = max(group["slew"] for group in groups)
            rows.append((f"{name}, all", entry["registers"], entry["spread"], entry["macros"], slew))
    return rows


def difference(clocks, first, second):
    """Mean register latency of the first clock less that of the second, or None."""
    if first not in clocks or second not in clocks:
        return None
    return clocks[first]["registers"][2] - clocks[second]["registers"][2]


def print_table(mode, corner, clocks):
    files.progress(f"\nmode {mode}, corner {corner.upper()} (ps)")
    files.progress(f"  {'group':34s} {'regs':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>6s} "
                   f"{'macros':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'slew':>6s}")
    for label, registers, spread, macros, slew in group_rows(clocks):
        files.progress(f"  {label:34s} {registers[0]:6d} {number(registers[1]):>7s} {number(registers[2]):>7s} "
                       f"{number(registers[3]):>7s} {number(spread):>6s} {macros[0]:6d} {number(macros[1]):>7s} "
                       f"{number(macros[2]):>7s} {number(macros[3]):>7s} {number(slew):>6s}")
    gap = difference(clocks, "aclk", "clk")
    if gap is not None:
        files.progress(f"  aclk less clk, mean at the registers: {gap:+.1f} ps")


def rst_table(mode, corner, clocks):
    lines = [f".. list-table:: Mode {mode}, corner {corner.upper()} (ps)",
             "   :header-rows: 1",
             "",
             "   * - clock and gate",
             "     - registers",
             "     - register insertion (min / mean / max)",
             "     - skew",
             "     - macros",
             "     - macro insertion (min / mean / max)",
             "     - worst clock-pin slew"]
    for label, registers, spread, macros, slew in group_rows(clocks):
        span = " / ".join(number(value) for value in registers[1:]) if registers[0] else "-"
        macro_span = " / ".join(number(value) for value in macros[1:]) if macros[0] else "-"
        lines += [f"   * - {label}", f"     - {registers[0]:,}", f"     - {span}", f"     - {number(spread)}",
                  f"     - {macros[0]}", f"     - {macro_span}", f"     - {number(slew)}"]
    return "\n".join(lines) + "\n"


def slew_table(slews):
    lines = [".. list-table:: Clock-path slew at every tree pin (ps)",
             "   :header-rows: 1",
             "",
             "   * - mode and corner",
             "     - tree pins",
             "     - limit",
             "     - worst",
             "     - at",
             "     - pins over"]
    for (mode, corner), value in slews.items():
        lines += [f"   * - {mode}, {corner.upper()}", f"     - {value['pins']:,}", f"     - {value['limit']:g}",
                  f"     - {value['worst']:.1f}", f"     - ``{value['worst_pin']}`` ({value['worst_kind']})",
                  f"     - {value['over']}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Report insertion delay, skew and clock-pin slew of each clock "
                                                 "and clock-gate group of a routed layout, per mode and corner, and "
                                                 "check the slew at every tree pin against the mode's clock-path "
                                                 "transition limit.")
    parser.add_argument("--layout", help="layout folder with 6_final.def and 6_final.spef")
    parser.add_argument("--def", dest="def_file", help="routed DEF, in place of the layout folder's")
    parser.add_argument("--spef", action="append", help="parasitics, PATH for every corner or CORNER=PATH")
    parser.add_argument("--sdc", action="append", help="MODE=PATH, in place of constraints/func.sdc and shift.sdc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--clocks", nargs="+", default=list(CLOCKS))
    parser.add_argument("--work", default="build/checks/clocks", help="folder for the logs and reports")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--table", help="write the tables as reStructuredText to this file")
    parser.add_argument("--reuse", action="store_true", help="read the reports in --work without running sessions")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    modes = pairs(arguments.sdc, "--sdc") or dict(MODES)
    modes = {mode: os.path.abspath(os.path.join(ROOT, path)) for mode, path in modes.items()}
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    sessions = [(mode, corner) for mode in modes for corner in arguments.corners]

    # Run one session for each mode and corner
    if not arguments.reuse:
        def_file = arguments.def_file or (arguments.layout and os.path.join(arguments.layout, "6_final.def"))
        if not def_file:
            raise files.CheckError("give --layout or --def")
        spefs = {}
        for value in arguments.spef or [os.path.join(arguments.layout or "", "6_final.spef")]:
            corner, _, path = value.partition("=") if "=" in value else ("", "", value)
            for name in ([corner] if corner else arguments.corners):
                spefs[name] = os.path.abspath(path)
        for path in [def_file, *spefs.values(), *modes.values()]:
            if not os.path.isfile(path):
                raise files.CheckError(f"missing file {path}")
        missing = [corner for corner in arguments.corners if corner not in spefs]
        if missing:
            raise files.CheckError(f"no parasitics for corner {', '.join(missing)}")
        files.progress(f"clock trees of {os.path.abspath(def_file)}: {len(sessions)} sessions, "
                       f"{arguments.jobs} at once")
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(lambda item: run_session(arguments.openroad, os.path.abspath(def_file),
                                                             spefs[item[1]], modes[item[0]], item[0], item[1],
                                                             arguments.clocks, work), sessions))
        failed = [(log, code) for _report, code, log in results if code != 0]
        for log, code in failed:
            files.progress(f"session failed with exit code {code}, see {log}")
        if failed:
            raise files.CheckError(f"{len(failed)} of {len(sessions)} sessions failed")

    # Check and print each session's figures, and every tree pin's slew against the mode's limit
    limits = {}
    for mode, path in modes.items():
        limits[mode] = clock_path_limit(path)
        if limits[mode] is None:
            raise files.CheckError(f"{path} sets no clock-path transition limit (set_max_transition -clock_path)")
    reports = {}
    slews = {}
    for mode, corner in sessions:
        clocks = load_report(os.path.join(work, f"{mode}_{corner}.json"), mode, corner, arguments.clocks)
        reports[(mode, corner)] = clocks
        print_table(mode, corner, clocks)
        pins = load_pins(os.path.join(work, f"{mode}_{corner}.pins"), arguments.clocks)
        slews[(mode, corner)] = slew_summary(mode, corner, clocks, pins, limits[mode])
    names = {(mode, corner): sorted(group["group"] for entry in clocks.values() for group in entry["groups"])
             for (mode, corner), clocks in reports.items()}
    if len({tuple(value) for value in names.values()}) > 1:
        raise files.CheckError("the sessions found different gate groups: "
                               + "; ".join(f"{mode} {corner}: {' '.join(value)}" for (mode, corner), value in names.items()))

    # Write the tables and the differences between clk and aclk
    summary = {f"{mode}_{corner}": {"aclk_less_clk_ps": difference(clocks, "aclk", "clk"), "clocks": clocks,
                                    "slew": slews[(mode, corner)]}
               for (mode, corner), clocks in reports.items()}
    with open(os.path.join(work, "clock_trees.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    if arguments.table:
        text = ["Generated by scripts/clock_trees.py from the session reports in "
                f"{os.path.relpath(work, ROOT)}.\n"]
        for (mode, corner), clocks in reports.items():
            text.append(rst_table(mode, corner, clocks))
            gap = difference(clocks, "aclk", "clk")
            if gap is not None:
                text.append(f"Mean register insertion of aclk less that of clk: {gap:+.1f} ps.\n")
        text.append(slew_table(slews))
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(text))
        files.progress(f"wrote {arguments.table}")
    files.progress(f"clock trees: {len(sessions)} sessions reported, every clock with sinks")
    over = {key: value for key, value in slews.items() if value["over"]}
    for (mode, corner), value in slews.items():
        files.progress(f"clock-path slew, mode {mode} corner {corner.upper()}: worst {value['worst']:.1f} ps at "
                       f"{value['worst_pin']}, {value['over']} of {value['pins']} pins over {value['limit']:g} ps")
    if over:
        print("RESULT MISS", flush=True)
        return 1
    print("RESULT PASS", flush=True)
    return 0


if __name__ == "__main__":
    files.run(main)
