#!/usr/bin/env python3
# Clock gate closing check on the idle run

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
LIMIT_CYCLES = 4
MIN_QUIET_CYCLES = 1000
GROUPS = ["front", "ret", "bank0", "bank1", "bank2", "bank3", "sb", "retire", "packer", "dispatch"]


def read_trace(path):
    """Group names, the changes as (cycle, activity, enables by group) and the cycle count of a trace."""
    if not os.path.isfile(path):
        raise files.CheckError(f"missing trace {path}")
    names = None
    changes = []
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "groups":
                names = words[1:]
            elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
                end = int(words[1])
            elif len(words) == 3 and words[0].isdigit() and words[1] in ("0", "1") and names \
                    and len(words[2]) == len(names) and set(words[2]) <= {"0", "1"}:
                bits = words[2][::-1]
                changes.append((int(words[0]), words[1] == "1", [bit == "1" for bit in bits]))
            else:
                raise files.CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if names is None:
        raise files.CheckError(f"{path} names no groups")
    if end is None:
        raise files.CheckError(f"{path} has no end line: the run did not finish")
    if not changes:
        raise files.CheckError(f"{path} records no cycle")
    return names, changes, end


def judge(report, path, limit, min_quiet):
    """Report, for each group, the longest time its enable stayed high after the ports fell quiet."""
    names, changes, end = read_trace(path)
    missing = [name for name in GROUPS if name not in names]
    if missing:
        raise files.CheckError(f"{path} has no group {', '.join(missing)}")
    worst = {name: 0 for name in names}
    last_active = None
    longest = 0
    for index, (cycle, active, enables) in enumerate(changes):
        stop = changes[index + 1][0] if index + 1 < len(changes) else end
        if active:
            last_active = stop - 1
            continue
        if last_active is None:
            continue
        longest = max(longest, stop - 1 - last_active)
        for name, enable in zip(names, enables):
            if enable:
                worst[name] = max(worst[name], stop - 1 - last_active)
    if longest < min_quiet:
        raise files.CheckError(f"{path} has at most {longest} quiet cycles in a row, fewer than {min_quiet}: "
                               f"the run never left the block idle")
    files.progress(f"{path}: {len(changes)} changes over {end} cycles, at most {longest} quiet in a row")
    label = os.path.basename(path)
    for name in names:
        status = "PASS" if worst[name] <= limit else "MISS"
        report.add(f"gate {name} in {label}", status, f"enable high at most {worst[name]} cycles after the ports "
                                                      f"fell quiet, limit {limit}")


def design_files_list(rtl):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(rtl, os.path.basename(name)) if name.startswith("rtl/") else os.path.join(ROOT, name)
               for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    platform = files.platform_dir()
    models = [os.path.join(ROOT, "tb", "fakeram_256x64.sv"), os.path.join(ROOT, "tb", "fakeram7_256x32.sv"),
              os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    for path in sources + bench + models:
        if not os.path.isfile(path):
            raise files.CheckError(f"missing source {path}")
    bench_top = [path for path in bench if path.endswith("iwan_wpd_tb.sv")]
    others = [path for path in bench if path not in bench_top]
    return sources + others + models + [os.path.join(HERE, "gate_idle_monitor.sv")] + bench_top


def simulate(arguments):
    """Build the bench with the monitor bound into the block, run each drained run, and return their traces."""
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "iwan_wpd_tb", "-j", str(arguments.threads),
               "--Mdir", os.path.join(work, "obj"), *design_files_list(os.path.abspath(arguments.rtl))]
    files.progress(f"building the bench with the gate monitor in {work}/obj")
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=arguments.timeout)
    if build.returncode != 0:
        raise files.CheckError(f"the bench did not build, see {build_log}")

    traces = []
    for name in arguments.run:
        label = name.replace("=", "_")
        trace = os.path.join(work, f"gate_trace_{label}.txt")
        if os.path.exists(trace):
            os.remove(trace)
        files.progress(f"running {name}")
        run = subprocess.run([os.path.join(work, "obj", "Viwan_wpd_tb"), f"+{name}", f"+gate_trace={trace}",
                              "+period_ns=0.952"], capture_output=True, text=True, cwd=ROOT, timeout=arguments.timeout)
        log_path = os.path.join(work, f"run_{label}.log")
        with open(log_path, "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0 or "BENCH PASS" not in run.stdout.splitlines():
            raise files.CheckError(f"the run {name} did not pass, see {log_path}")
        traces.append(trace)
    return traces


def main():
    parser = argparse.ArgumentParser(description="Check that every functional clock gate closes once the block is idle.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "gates"), help="build and run folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL sources")
    parser.add_argument("--run", action="append",
                        help="bench run to simulate, one that drains before its ports fall quiet (default: the idle "
                             "run and the workload)")
    parser.add_argument("--trace", action="append", help="judge this trace instead of simulating")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="cycles within which an enable must fall")
    parser.add_argument("--min-quiet", type=int, default=MIN_QUIET_CYCLES,
                        help="quiet cycles that the run must end with")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    arguments.run = arguments.run or ["test=idle", "test=workload"]
    traces = arguments.trace or simulate(arguments)
    report = files.Report()
    for trace in traces:
        judge(report, trace, arguments.limit, arguments.min_quiet)
    return report.finish()


if __name__ == "__main__":
    files.run(main)
