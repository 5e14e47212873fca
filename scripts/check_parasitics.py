#!/usr/bin/env python3
# Parasitics of the hand-off views

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HERE = os.path.dirname(os.path.abspath(__file__))


def read_in_tool(spef, arguments):
    """Read one parasitics file on the netlist; the messages of the read, the count of nets and the bare drivers."""
    environment = dict(os.environ, SPEF_FILE=os.path.abspath(spef), SPEF_NETLIST=os.path.abspath(arguments.netlist),
                       SPEF_TOP=arguments.top, SPEF_LIBS=" ".join(arguments.libs))
    run = subprocess.run(["sta", "-no_init", "-exit", os.path.join(HERE, "read_parasitics.tcl")], env=environment,
                         capture_output=True, text=True, timeout=arguments.timeout)
    output = run.stdout + run.stderr
    log = os.path.join(arguments.work, os.path.basename(spef) + ".log")
    with open(log, "w") as handle:
        handle.write(output)
    if run.returncode != 0 or "PARASITICS END" not in output or "found " not in output:
        raise files.CheckError(f"sta did not finish reading {spef} (exit {run.returncode}), see {log}")
    inside = output.split("PARASITICS BEGIN", 1)[1].split("PARASITICS END", 1)[0]
    messages = [line.strip() for line in inside.splitlines() if re.search(r'Warning|Error|WARNING|ERROR', line)]
    nets = int(re.search(r'^nets (\d+)', output, re.M).group(1))
    drivers = [line.split()[1:] for line in output.splitlines() if line.startswith("driver ")]
    return messages, nets, drivers


def main():
    parser = argparse.ArgumentParser(description="Check that each corner's parasitics read cleanly and annotate every loaded net.")
    parser.add_argument("spef", nargs="+", help="parasitics of each corner")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files to link the netlist")
    parser.add_argument("--top", default="iwan_wpd")
    parser.add_argument("--work", default="build/checks/views/parasitics")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist, *arguments.spef, *arguments.libs]:
        if not os.path.isfile(path):
            raise files.CheckError(f"missing file {path}")

    files.progress(f"reading {len(arguments.spef)} parasitics files on {arguments.netlist}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, len(arguments.spef))) as pool:
        results = list(pool.map(lambda path: read_in_tool(path, arguments), arguments.spef))
    report = files.Report()
    for path, (messages, nets, drivers) in zip(arguments.spef, results):
        name = os.path.basename(path)
        loaded = [f"{pin} ({kind.replace('_', ' ')})" for kind, pin, loads in drivers if int(loads) > 0]
        dangling = [pin for kind, pin, loads in drivers if int(loads) == 0]
        if messages:
            report.add(f"{name} reads cleanly", "MISS", f"{len(messages)} messages: {'; '.join(messages[:3])}")
        else:
            report.add(f"{name} reads cleanly", "PASS", "no warning while reading")
        if loaded:
            report.add(f"{name} annotation", "MISS", f"{len(loaded)} loaded nets without full parasitics: {', '.join(loaded[:4])}")
        else:
            report.add(f"{name} annotation", "PASS", f"{nets - len(dangling)} of {nets} nets annotated; the other "
                                                      f"{len(dangling)} have a driver and no load, so no wire")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
