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


def read_in_tool(sdc, arguments):
    """Read the constraints on the netlist in openroad; the messages between the marks, and the exit code."""
    environment = dict(os.environ, READ_SDC=os.path.abspath(sdc), READ_NETLIST=os.path.abspath(arguments.netlist),
                       READ_TOP=arguments.top, READ_LIBS=" ".join(arguments.libs),
                       READ_LEFS=" ".join(arguments.lefs or files.default_lefs()))
    run = subprocess.run([arguments.openroad, "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "read_constraints.tcl")],
                         env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    output = run.stdout + run.stderr
    log = os.path.join(arguments.work, os.path.basename(sdc) + ".log")
    with open(log, "w") as handle:
        handle.write(output)
    if "CONSTRAINTS BEGIN" not in output or "CONSTRAINTS END" not in output:
        return None, run.returncode, log
    inside = output.split("CONSTRAINTS BEGIN", 1)[1].split("CONSTRAINTS END", 1)[0]
    messages = [line.strip() for line in inside.splitlines() if re.search(r'WARNING|ERROR|Error|Warning', line)]
    return messages, run.returncode, log


def main():
    parser = argparse.ArgumentParser(description="Check that hand-off constraints stand alone and read cleanly on the routed netlist.")
    parser.add_argument("sdc", nargs="+", help="constraint files of one corner")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--lefs", nargs="*", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--top", default="iwan_wpd")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/checks/views/constraints")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist, *arguments.sdc, *arguments.libs]:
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
    for path, (messages, code, log) in zip(arguments.sdc, results):
        name = os.path.basename(path)
        if messages is None or code != 0:
            raise files.CheckError(f"openroad did not finish reading {name} (exit {code}), see {log}")
        if messages:
            report.add(f"{name} reads cleanly", "MISS", f"{len(messages)} messages: {'; '.join(messages[:3])}")
        else:
            report.add(f"{name} reads cleanly", "PASS", "no warning or unmatched object while reading and timing")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
