#!/usr/bin/env python3
# Hand-off constraints check

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HERE = os.path.dirname(os.path.abspath(__file__))
HELPERS = re.compile(r'(^|[;\[])\s*source\s|at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}')
DELAY = re.compile(r'^\s*set_(input|output)_delay\b(.*)$')
OPTION_WITH_VALUE = {"-clock", "-reference_pin"}
NUMBER = re.compile(r'^-?\d+(\.\d+)?$')


def without_commands(text):
    """The text with every bracketed command, nested ones included, and every variable left out."""
    kept = []
    depth = 0
    for character in text:
        if character == "[":
            depth += 1
        elif character == "]" and depth:
            depth -= 1
        elif not depth:
            kept.append(character)
    return re.sub(r'\$\w+', ' ', "".join(kept))


def text_faults(path):
    """Lines that source a file, use the sign-off helper, or give a port delay that is not one number."""
    faults = []
    with files.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if HELPERS.search(code):
                faults.append(f"line {number}: {code.strip()}")
                continue
            match = DELAY.match(code)
            if not match:
                continue
            words = without_commands(match.group(2)).split()
            values = []
            skip = False
            for word in words:
                if skip:
                    skip = False
                elif word in OPTION_WITH_VALUE:
                    skip = True
                elif not word.startswith("-") or NUMBER.match(word):
                    values.append(word)
            if len(values) != 1 or not NUMBER.match(values[0]):
                faults.append(f"line {number}: delay {values} is not one number")
    return faults


def section(output, mark, log):
    """The lines between MARK BEGIN and MARK END, which must both be there."""
    begin = f"{mark} BEGIN"
    end = f"{mark} END"
    if output.count(begin) != 1 or output.count(end) != 1 or output.index(begin) > output.index(end):
        raise files.CheckError(f"the report has no complete {mark} section, see {log}")
    inside = output.split(begin, 1)[1].split(end, 1)[0]
    return [line.strip() for line in inside.splitlines() if line.strip()]


def unclocked_pins(lines, log):
    """Register clock pins without a clock edge, and the number of register clock pins."""
    names = []
    total = None
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "unclocked":
            names.append(words[1])
        elif len(words) == 4 and words[:3] == ["register", "clock", "pins"] and words[3].isdigit() and total is None:
            total = int(words[3])
        else:
            raise files.CheckError(f"cannot read the clock arrivals at '{line}', see {log}")
    if total is None:
        raise files.CheckError(f"the clock arrivals give no count of register clock pins, see {log}")
    if not total:
        raise files.CheckError(f"the netlist has no register clock pin to judge, see {log}")
    return names, total


def timer_list(lines, noun, log):
    """The names that one check of the timer lists under its count, which must match it."""
    heading = re.compile(rf'^Warning: There (?:is|are) (\d+) {noun}s?\.$')
    if not lines:
        return []
    match = heading.match(lines[0])
    if not match:
        raise files.CheckError(f"cannot read the timer's check of {noun}s at '{lines[0]}', see {log}")
    names = [line for line in lines[1:] if " " not in line]
    if len(names) != len(lines) - 1 or len(names) != int(match.group(1)):
        raise files.CheckError(f"the timer counts {match.group(1)} {noun}s and lists {len(lines) - 1} lines, see {log}")
    return names


def read_in_tool(sdc, arguments):
    """Read the constraints on the netlist in openroad; the messages, the clock and endpoint findings, and the exit code."""
    environment = dict(os.environ, READ_SDC=os.path.abspath(sdc), READ_NETLIST=os.path.abspath(arguments.netlist),
                       READ_TOP=arguments.top, READ_LIBS=" ".join(arguments.libs),
                       READ_LEFS=" ".join(arguments.lefs or files.default_lefs()),
                       READ_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "")
    run = subprocess.run([arguments.openroad, "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "read_constraints.tcl")],
                         env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    output = run.stdout
    log = os.path.join(arguments.work, os.path.basename(sdc) + ".log")
    with open(log, "w") as handle:
        handle.write(output)
    name = os.path.basename(sdc)
    if run.returncode != 0:
        raise files.CheckError(f"openroad did not finish reading {name} (exit {run.returncode}), see {log}")
    messages = [line for line in section(output, "CONSTRAINTS", log) if re.search(r'WARNING|ERROR|Error|Warning', line)]
    unclocked, total = unclocked_pins(section(output, "CLOCK ARRIVALS", log), log)
    no_clock = timer_list(section(output, "NO CLOCK", log), "unclocked register/latch pin", log)
    unconstrained = timer_list(section(output, "UNCONSTRAINED", log), "unconstrained endpoint", log)
    return {"messages": messages, "unclocked": unclocked, "clock_pins": total, "no_clock": no_clock,
            "unconstrained": unconstrained}


def main():
    parser = argparse.ArgumentParser(description="Check that hand-off constraints stand alone, read cleanly on the routed netlist "
                                     "and leave no register unclocked and no endpoint unconstrained.")
    parser.add_argument("sdc", nargs="+", help="constraint files of one corner")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--spef", help="parasitics of the corner")
    parser.add_argument("--lefs", nargs="*", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--top", default="iwan_wpd")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/checks/views/constraints")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist, *arguments.sdc, *arguments.libs, *([arguments.spef] if arguments.spef else [])]:
        if not os.path.isfile(path):
            raise files.CheckError(f"missing file {path}")

    report = files.Report()
    for path in arguments.sdc:
        faults = text_faults(path)
        name = os.path.basename(path)
        if faults:
            report.add(f"{name} stands alone", "MISS", f"{len(faults)} lines: {'; '.join(faults[:3])}")
        else:
            report.add(f"{name} stands alone", "PASS", "no sourced file or helper, every port delay a number")

    # Read each file in a session of its own
    files.progress(f"reading {len(arguments.sdc)} constraint files on {arguments.netlist}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, len(arguments.sdc))) as pool:
        results = list(pool.map(lambda path: read_in_tool(path, arguments), arguments.sdc))
    for path, result in zip(arguments.sdc, results):
        name = os.path.basename(path)
        messages = result["messages"]
        if messages:
            report.add(f"{name} reads cleanly", "MISS", f"{len(messages)} messages: {'; '.join(messages[:3])}")
        else:
            report.add(f"{name} reads cleanly", "PASS", "no warning or unmatched object while reading and timing")

        # Every register clocked, by its arrivals and by the timer's own check
        unclocked = sorted(set(result["unclocked"]) | set(result["no_clock"]))
        total = result["clock_pins"]
        if unclocked:
            report.add(f"{name} clocks every register", "MISS",
                       f"{len(unclocked)} of {total} register clock pins unclocked ({len(result['unclocked'])} without a "
                       f"clock edge, {len(result['no_clock'])} listed by the timer), such as {', '.join(unclocked[:4])}")
        else:
            report.add(f"{name} clocks every register", "PASS", f"{total} register clock pins, each with both clock edges")

        # Every endpoint constrained
        unconstrained = result["unconstrained"]
        if unconstrained:
            report.add(f"{name} constrains every endpoint", "MISS",
                       f"{len(unconstrained)} unconstrained endpoints, such as {', '.join(unconstrained[:4])}")
        else:
            report.add(f"{name} constrains every endpoint", "PASS", "the timer lists no unconstrained endpoint")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
