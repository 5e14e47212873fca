"""Equivalence job writer"""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref that leave a value of the reference open
OPEN_VALUE_KINDS = ("x", "undriven", "full_case", "parallel_case")


def strip_scan_outputs(source, target):
    """Copy the netlist with scan_out made an inner wire, as the reference has it removed."""
    text = source.read_text()
    header_end = text.index(");")
    header = re.sub(r"\s*\bscan_out\b\s*,", "", text[:header_end], count=1)
    header = re.sub(r",\s*\bscan_out\b(?=\s*$)", "", header, count=1)
    body, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
    if count != 1 or "scan_out" in header:
        raise SystemExit(f"eqcheck_job: could not take scan_out off {source}")
    target.write_text(header + body)


def open_values(findings):
    if not findings.is_file():
        raise SystemExit(f"eqcheck_job: no findings file {findings}")
    lines = []
    for line in findings.read_text().splitlines():
        if line.split(" ", 1)[0] in OPEN_VALUE_KINDS:
            lines.append(line)
    return lines


def write_job(args):
    work = args.work.resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist and the synthesis stages
    print(f"eqcheck_job: netlist {args.netlist}")
    strip_scan_outputs(args.netlist, inputs / "net.v")
    if (inputs / "st").exists():
        shutil.rmtree(inputs / "st")
    shutil.copytree(args.stages, inputs / "st")

    # Hold the netlist to every value of an x in the reference
    # A read past the end of an array would leave x that the netlist fills with some value; such a read
    # fails the job. The x defaults of the multiplexers that synthesis builds for if-chains in clocked
    # blocks remain, and the netlist must agree whatever they hold.
    open_lines = open_values(inputs / "findings.txt")
    for line in open_lines:
        print(f"eqcheck_job: open value in the reference: {line}")
    past_end = [line for line in open_lines if line.split()[:2] in (["x", "Index"], ["x", "MemRead"])]
    if past_end:
        raise SystemExit(f"eqcheck_job: the reference reads past the end of an array ({len(past_end)} findings)")
    golden_x = "free"
    print(f"eqcheck_job: golden_x {golden_x}")

    # Write the job
    # The reset synchronizers are shortened in test mode, so test_mode is held low during the reset.
    # Without it no register behind them counts as reset. It is free after the reset.
    # reset_cycles counts no tick where several clocks drive the registers, unless each round ticks every clock.
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'aclk', 'sens_clk']
reset: {{rst_n: 0, aresetn: 0, test_mode: 0}}
reset_cycles: {args.reset_cycles}
settle_on: each_clock
constants: {{scan_en: 0}}
control_rule: off
hints: ['in/st']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    (work / "job.yaml").write_text(job)
    for stale in ("report.json", "eqcheck.log"):
        (work / stale).unlink(missing_ok=True)
    print(f"eqcheck_job: wrote {work / 'job.yaml'}")
    return 0


def check_verdict(args):
    # Pass only on EQUIVALENT with exit 0
    report_path = args.work.resolve() / "report.json"
    if not report_path.is_file():
        print(f"eqcheck_job: FAIL, no report {report_path}")
        return 1
    report = json.loads(report_path.read_text())
    verdict = report.get("verdict", "missing")
    exit_code = report.get("exit_code")
    resources = report.get("resources") or {}
    print(f"eqcheck_job: verdict {verdict} (exit {exit_code})")
    for assumption in report.get("assumes") or []:
        print(f"eqcheck_job: assumed: {assumption}")
    if resources:
        print(f"eqcheck_job: wall {resources.get('wall_s', 0):.0f} s, peak {resources.get('peak_rss_mb', 0)} MB")
    if verdict != "EQUIVALENT" or exit_code != 0:
        print(f"eqcheck_job: FAIL, {report.get('why') or 'no reason given'}")
        for difference in (report.get("comparison") or {}).get("differences") or []:
            print(f"eqcheck_job: differs at {difference.get('golden')} in frame {difference.get('frames')}")
        return 1
    print("eqcheck_job: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True, help="real folder the check runs in")
    parser.add_argument("--verdict", action="store_true", help="check the report of a finished run")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--stages", type=Path, help="gatesyn --stages folder, as hints")
    parser.add_argument("--top", default="iwan_wpd")
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.verdict:
        return check_verdict(args)
    if not (args.netlist and args.stages and args.lib):
        parser.error("--netlist, --stages and --lib are needed to write a job")
    return write_job(args)


if __name__ == "__main__":
    sys.exit(main())
