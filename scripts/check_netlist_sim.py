#!/usr/bin/env python3
# Hand-off netlist in the testbench

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import design_files as files

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PHYSICAL_ONLY = re.compile(r'^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(', re.M)
RUNS = ["+test=latency", "+test=workload"]


def default_models():
    return [os.path.join(ROOT, "tb", "fakeram_256x64.sv"), os.path.join(ROOT, "tb", "fakeram7_256x32.sv")]


def main():
    parser = argparse.ArgumentParser(description="Run testbench runs on a netlist with the kit's cell models.")
    parser.add_argument("netlist", help="the hand-off netlist")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {filelist}, {top} and {work}, run by the shell; the run's plusargs follow it")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="bench files, top and clock period")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="plusargs of each run")
    parser.add_argument("--models", nargs="*", help="models of macros (default: the project's fakeram models)")
    parser.add_argument("--work", default="build/checks/views/netlist")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with files.open_text(arguments.design) as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.abspath(arguments.design))
    bench = [os.path.join(base, path) for path in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    models = arguments.models if arguments.models is not None else default_models()
    for path in [arguments.netlist, *bench, *models]:
        if not os.path.isfile(path):
            raise files.CheckError(f"missing file {path}")
    report = files.Report()

    # Physical-only cells have no function and must not be handed over
    with files.open_text(arguments.netlist) as handle:
        physical = sorted(set(PHYSICAL_ONLY.findall(handle.read())))
    if physical:
        report.add("no physical-only cells", "MISS", f"the netlist holds {', '.join(physical[:5])}")
    else:
        report.add("no physical-only cells", "PASS", "no tap, fill or decap cell")

    # Run each bench run on the netlist
    file_list = os.path.join(work, "netlist.f")
    with open(file_list, "w") as handle:
        for path in cell_models.prepare(work) + models + [os.path.abspath(arguments.netlist)] + bench:
            handle.write(os.path.abspath(path) + "\n")
    for plusargs in arguments.runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = arguments.sim.format(filelist=shlex.quote(file_list), top=design["bench"]["top"], work=shlex.quote(work))
        command += f" {plusargs} +period_ns={period}"
        files.progress(f"running: {command}")
        run = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=arguments.timeout, cwd=ROOT)
        log = os.path.join(work, f"{name}.log")
        with open(log, "w") as handle:
            handle.write(run.stdout + run.stderr)
        lines = run.stdout.strip().splitlines()
        for line in lines:
            if line.startswith("FIGURE"):
                files.progress(line)
        if "BENCH FAIL" in run.stdout or (run.returncode != 0 and "BENCH PASS" in run.stdout):
            failing = [line for line in lines if "FAIL" in line or "rror" in line]
            report.add(f"bench {name}", "MISS", f"the run fails: {'; '.join(failing[:3])}, see {log}")
        elif run.returncode == 0 and [line.strip() for line in lines if line.startswith("BENCH")][-1:] == ["BENCH PASS"]:
            figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE")]
            report.add(f"bench {name}", "PASS", f"BENCH PASS on the netlist{'; ' + ', '.join(figures) if figures else ''}")
        else:
            raise files.CheckError(f"run {name} ended without a verdict (exit {run.returncode}), see {log}")
    return report.finish()


if __name__ == "__main__":
    files.run(main)
