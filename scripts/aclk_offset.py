#!/usr/bin/env python3
# Offset of aclk against clk at the pins

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_TCL = os.path.join(ROOT, "scripts", "aclk_offset.tcl")
# Largest offset of aclk against clk at the pins, either way, from Iwan-WPD integration notes, Clocks
OFFSET_PS = 10
# Loaded nets that the parasitics may leave out; the hand-off parasitics annotate every one
UNANNOTATED_LIMIT = 0
# Rounding allowed between an offset and the move of the registers' mean clock arrival
ARRIVAL_TOLERANCE_PS = 0.01
KINDS = ("setup", "hold")
NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "corner": re.compile(r"^corner (\S+)$"),
    "unannotated": re.compile(r"^unannotated (\d+) (\d+) (\S+)$"),
    "arrival": re.compile(rf"^arrival (read|{NUMBER}) (\S+) ({NUMBER}|none) (\d+)$"),
    "slack": re.compile(rf"^slack ({NUMBER}) (setup|hold) (\S+) (\S+) ({NUMBER}|none) (\d+) (\S+) (\S+)$"),
}


def corner_path(pattern, corner):
    return pattern.replace("{corner}", corner.lower()).replace("{CORNER}", corner.upper())


def run_session(arguments, corner, libraries, threads, work):
    """One openroad session at one corner; returns its result file, exit code and log."""
    result = os.path.join(work, f"{corner}.txt")
    log = os.path.join(work, f"{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, OFFSET_NETLIST=os.path.abspath(arguments.netlist),
                       OFFSET_SPEF=os.path.abspath(corner_path(arguments.spef, corner)),
                       OFFSET_SDC=os.path.abspath(corner_path(arguments.sdc, corner)), OFFSET_CORNER=corner,
                       OFFSET_RESULT=result, OFFSET_TOP=arguments.top, OFFSET_THREADS=str(threads),
                       OFFSET_SHIFTS=" ".join(str(shift) for shift in shifts_of(arguments.offset)),
                       OFFSET_CLOCKS=f"{arguments.master} {arguments.shifted}",
                       OFFSET_SCAN_ENABLE=arguments.scan_enable, OFFSET_LIBS=" ".join(libraries))
    if arguments.lefs:
        environment["OFFSET_LEFS"] = " ".join(os.path.abspath(lef) for lef in arguments.lefs)
    files.progress(f"{corner}: started, log {log}")
    with open(log, "w") as handle:
        try:
            code = subprocess.run([arguments.openroad, "-no_init", "-threads", str(threads), "-exit", SESSION_TCL],
                                  cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    files.progress(f"{corner}: finished with exit code {code}")
    return result, code, log


def shifts_of(offset):
    return [0, offset, -offset]


def session_error(log):
    """The session's own reason for stopping, or its last line."""
    if not os.path.isfile(log):
        return "no log"
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    for line in lines:
        if line.startswith("CANNOT RUN") or line.startswith("Error:") or "[ERROR" in line:
            return line
    return lines[-1] if lines else "empty log"


def read_result(path, corner):
    """The arrivals and slacks of one corner's result file; every line must parse."""
    if not os.path.isfile(path):
        raise files.CheckError(f"missing result {path}")
    found = {"arrival": {}, "slack": {}, "unannotated": None, "corner": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            kind = line.split()[0]
            match = LINES[kind].match(line) if kind in LINES else None
            if not match:
                raise files.CheckError(f"{path}:{number}: cannot parse '{line}'")
            if kind == "corner":
                found["corner"] = match.group(1)
            elif kind == "unannotated":
                found["unannotated"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif kind == "arrival":
                shift, clock, mean, count = match.groups()
                found["arrival"][(shift, clock)] = (None if mean == "none" else float(mean), int(count))
            else:
                shift, side, start, end, slack, count, startpoint, endpoint = match.groups()
                found["slack"][(int(float(shift)), side, start, end)] = (
                    None if slack == "none" else float(slack), int(count), startpoint, endpoint)
    if found["corner"] is None or found["corner"].lower() != corner.lower():
        raise files.CheckError(f"{path} is not a result of corner {corner}")
    if found["unannotated"] is None:
        raise files.CheckError(f"{path} has no count of nets without parasitics")
    return found


def check_arrivals(found, corner, arguments):
    """The shift must move the registers of the shifted clock by exactly its amount and leave the master's."""
    lines = []
    for clock in (arguments.master, arguments.shifted):
        read = found["arrival"].get(("read", clock))
        base = found["arrival"].get(("0", clock))
        if read is None or base is None or read[0] is None or base[0] is None or base[1] == 0:
            raise files.CheckError(f"{corner}: no clock arrival at the registers of {clock}")
        if abs(read[0] - base[0]) > ARRIVAL_TOLERANCE_PS:
            raise files.CheckError(f"{corner}: {clock} arrives at {read[0]:.3f} ps as read and {base[0]:.3f} ps with no "
                                   f"offset, so the constraints set a source latency that the offset replaces")
        moves = []
        for shift in shifts_of(arguments.offset)[1:]:
            after = found["arrival"].get((str(shift), clock))
            if after is None or after[0] is None:
                raise files.CheckError(f"{corner}: no clock arrival of {clock} at offset {shift:+d} ps")
            expected = shift if clock == arguments.shifted else 0
            if abs(after[0] - base[0] - expected) > ARRIVAL_TOLERANCE_PS:
                raise files.CheckError(f"{corner}: offset {shift:+d} ps moved the registers of {clock} by "
                                       f"{after[0] - base[0]:+.3f} ps, not {expected:+d} ps")
            moves.append(f"{after[0]:.3f} ps at {shift:+d} ps")
        lines.append(f"{corner}: {clock} mean clock arrival at {base[1]} registers {base[0]:.3f} ps with no offset, "
                     + ", ".join(moves))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Time the routed block with aclk shifted against clk at the pins.")
    parser.add_argument("--netlist", required=True, help="netlist of the routed block")
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} for the corner's name")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints of the mode, {corner} as above")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER FILE",
                        help="a corner's name and its Liberty files; once for each corner")
    parser.add_argument("--lefs", nargs="*", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--top", default="iwan_wpd")
    parser.add_argument("--offset", type=int, default=OFFSET_PS, help="offset in ps, applied either way")
    parser.add_argument("--master", default="clk")
    parser.add_argument("--shifted", default="aclk")
    parser.add_argument("--scan-enable", default="scan_en 0", help="scan enable port and its value in the mode")
    parser.add_argument("--unannotated-limit", type=int, default=UNANNOTATED_LIMIT,
                        help="loaded nets that may lack parasitics")
    parser.add_argument("--work", default="build/checks/aclk_offset")
    parser.add_argument("--threads", type=int, default=4, help="threads over all corners")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner's session")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reuse", action="store_true", help="judge the result files in the work folder again")
    arguments = parser.parse_args()
    corners = [entry[0].lower() for entry in arguments.libs]
    libraries = {entry[0].lower(): entry[1:] for entry in arguments.libs}
    if len(set(corners)) != len(corners) or any(not listed for listed in libraries.values()):
        raise files.CheckError("give each corner once with --libs CORNER FILE...")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Run one session for each corner, side by side
    if not arguments.reuse:
        needed = [arguments.netlist, *(corner_path(arguments.spef, corner) for corner in corners),
                  *(corner_path(arguments.sdc, corner) for corner in corners), *sum(libraries.values(), []),
                  *(arguments.lefs or [])]
        for path in needed:
            if not os.path.isfile(path):
                raise files.CheckError(f"missing file {path}")
        threads = max(1, arguments.threads // len(corners))
        files.progress(f"offset {arguments.offset} ps of {arguments.shifted} against {arguments.master}, "
                       f"corners {' '.join(corners)}, {threads} threads each")
        with ThreadPoolExecutor(max_workers=len(corners)) as pool:
            sessions = list(pool.map(lambda corner: run_session(arguments, corner, libraries[corner], threads, work),
                                     corners))
        for corner, (_result, code, log) in zip(corners, sessions):
            if code != 0:
                raise files.CheckError(f"{corner}: the session stopped with exit code {code}: {session_error(log)}")

    # Read each corner's figures and check that the shift moved the clock
    results = {}
    for corner in corners:
        found = read_result(os.path.join(work, f"{corner}.txt"), corner)
        loaded, dangling, examples = found["unannotated"]
        files.progress(f"{corner}: {loaded} loaded and {dangling} unloaded nets without parasitics")
        if loaded > arguments.unannotated_limit:
            raise files.CheckError(f"{corner}: {loaded} loaded nets without parasitics (at most "
                                   f"{arguments.unannotated_limit}), such as {examples}")
        for line in check_arrivals(found, corner, arguments):
            files.progress(line)
        results[corner] = found

    # Table of the worst slack by corner, offset and group of paths
    groups = [(arguments.master, arguments.shifted), (arguments.shifted, arguments.master), ("all", "all")]
    labels = {group: ("all paths" if group[0] == "all" else f"{group[0]} to {group[1]}") for group in groups}
    header = f"{'corner':6s} {'offset':>6s}" + "".join(f" {kind + ' ' + labels[group]:>18s}" for kind in KINDS
                                                      for group in groups)
    files.progress(header)
    negative = []
    for corner in corners:
        for shift in shifts_of(arguments.offset):
            cells = []
            for kind in KINDS:
                for start, end in groups:
                    entry = results[corner]["slack"].get((shift, kind, start, end))
                    if entry is None:
                        raise files.CheckError(f"{corner}: no {kind} figure from {start} to {end} at offset {shift:+d} ps")
                    slack, count, startpoint, endpoint = entry
                    if slack is None:
                        raise files.CheckError(f"{corner}: no {kind} path from {start} to {end} at offset {shift:+d} ps")
                    if slack < 0:
                        negative.append(f"{corner} {kind} {labels[(start, end)]} at {shift:+d} ps: {slack:.3f} ps "
                                        f"from {startpoint} to {endpoint}")
                    cells.append(f"{slack:18.2f}")
            files.progress(f"{corner:6s} {shift:+6d}" + " ".join([""] + cells))

    # Name the worst path of each group at the offset that costs it most
    for corner in corners:
        for kind in KINDS:
            for start, end in groups:
                entries = [(results[corner]["slack"][(shift, kind, start, end)], shift)
                           for shift in shifts_of(arguments.offset)]
                (slack, _count, startpoint, endpoint), shift = min(entries, key=lambda item: item[0][0])
                files.progress(f"  {corner} {kind} {labels[(start, end)]}: worst {slack:.2f} ps at {shift:+d} ps, "
                               f"{startpoint} to {endpoint}")
    for line in negative:
        files.progress(f"negative slack: {line}")
    if negative:
        print(f"RESULT FAIL: {len(negative)} negative slacks with {arguments.shifted} up to {arguments.offset} ps "
              f"off {arguments.master}", flush=True)
        return 1
    print(f"RESULT PASS: no negative slack with {arguments.shifted} up to {arguments.offset} ps off {arguments.master}",
          flush=True)
    return 0


if __name__ == "__main__":
    files.run(main)
