#!/usr/bin/env python3
# Idle power ratio check

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
SIGNOFF_FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
RUN_TEXT = re.compile(r"\bon the run (\S+?),")
WINDOW_TEXT = re.compile(r"activity is counted from (\S+) to (\S+) ns")


def signoff_run(path, report):
    """Name of the bench run that gave a sign-off power check its activity, and the window's text."""
    items = report["checks"]["power"].get("items", [])
    names = [match.group(1) for item in items for match in [RUN_TEXT.search(item.get("text", ""))] if match]
    if not names:
        raise files.CheckError(f"{path}: the power check names no run")
    windows = [f"{match.group(1)} to {match.group(2)} ns"
               for note in report["checks"]["power"].get("notes", []) for match in [WINDOW_TEXT.search(note)] if match]
    return names[0], windows[0] if windows else "the whole run"


def signoff_cell_power(path, report, run):
    """Standard-cell power in watts from a sign-off run's report.json whose power check passed on the given run."""
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise files.CheckError(f"{path}: the sign-off run has no passing power check")
    figures = report.get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES + ("macro_power_mw",) if name not in figures]
    if missing:
        raise files.CheckError(f"{path} has no {', '.join(missing)}")
    name, window = signoff_run(path, report)
    if run and name != run:
        raise files.CheckError(f"{path}: the power check ran on {name}, expected {run}")
    total = sum(figures[name] for name in SIGNOFF_FIGURES) / 1e3
    parts = ", ".join(f"{key[:-9]} {figures[key]:.4f}" for key in SIGNOFF_FIGURES)
    files.progress(f"{path}: run {name}, {window}: cells {1e3 * total:.4f} mW ({parts}), "
                   f"macros {figures['macro_power_mw']:.4f} mW")
    return total


def cell_power(path, min_annotated, run=None):
    """Standard-cell power in watts from a report that power.tcl or a sign-off run wrote, macros and pads left out."""
    if not os.path.isfile(path):
        raise files.CheckError(f"missing report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise files.CheckError(f"{path} is not a power report ({error})")
    if "figures" in report:
        return signoff_cell_power(path, report, run)
    for key in ("annotated_pins", "unannotated_pins", "groups"):
        if key not in report:
            raise files.CheckError(f"{path} has no '{key}'")
    pins = report["annotated_pins"] + report["unannotated_pins"]
    if pins == 0:
        raise files.CheckError(f"{path} counts no pins")
    annotated = 100.0 * report["annotated_pins"] / pins
    groups = report["groups"]
    total = 0.0
    parts = []
    for group in CELL_GROUPS:
        if group not in groups or "total" not in groups[group]:
            raise files.CheckError(f"{path} has no {group} power")
        total += groups[group]["total"]
        parts.append(f"{group.lower()} {1e3 * groups[group]['total']:.4f}")
    macro = groups.get("Macro", {}).get("total", 0.0)
    files.progress(f"{os.path.basename(path)}: cells {1e3 * total:.4f} mW ({', '.join(parts)}), "
                   f"macros {1e3 * macro:.4f} mW, activity on {annotated:.1f}% of pins")
    if annotated < min_annotated:
        raise files.CheckError(f"{path}: activity covers {annotated:.1f}% of pins, "
                               f"below {min_annotated:g}%: check the scope")
    return total


def main():
    parser = argparse.ArgumentParser(description="Compare the standard-cell power of the idle run with the sustained workload.")
    parser.add_argument("--idle", required=True, help="power report of the idle run (from scripts/power.tcl, or a sign-off report.json)")
    parser.add_argument("--workload", required=True, help="power report of the sustained workload's busy window")
    parser.add_argument("--window", help="power report of the idle window at the end of the workload, a second figure")
    parser.add_argument("--idle-run", default="test=idle", help="bench run that a sign-off idle report must name")
    parser.add_argument("--workload-run", default="test=workload",
                        help="bench run that sign-off reports of the busy and idle windows must name")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest idle share in percent")
    parser.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED_PCT,
                        help="least share of pins with activity from the file, in percent")
    arguments = parser.parse_args()

    files.progress("reading the busy window of the workload")
    workload = cell_power(arguments.workload, arguments.min_annotated, arguments.workload_run)
    if workload <= 0.0:
        raise files.CheckError("the workload's standard-cell power is zero")
    files.progress("reading the idle run")
    idle = cell_power(arguments.idle, arguments.min_annotated, arguments.idle_run)
    report = files.Report()
    ratio = 100.0 * idle / workload
    status = "PASS" if ratio <= arguments.limit else "MISS"
    report.add("idle ratio", status, f"idle run {1e3 * idle:.4f} mW is {ratio:.1f}% of the workload's "
                                     f"{1e3 * workload:.4f} mW, limit {arguments.limit:g}%")

    # Judge the workload's own idle window too, which follows a drained workload rather than a reset
    if arguments.window:
        files.progress("reading the idle window of the workload")
        window = cell_power(arguments.window, arguments.min_annotated, arguments.workload_run)
        ratio = 100.0 * window / workload
        status = "PASS" if ratio <= arguments.limit else "MISS"
        report.add("idle window ratio", status, f"workload's idle window {1e3 * window:.4f} mW is {ratio:.1f}% of "
                                                f"its busy window, limit {arguments.limit:g}%")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
