#!/usr/bin/env python3
# Hand-off GDS against the signed-off layout

import argparse
import hashlib
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def digest(path):
    if not os.path.isfile(path):
        raise files.CheckError(f"missing file {path}")
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off GDS is the layout that passed DRC and LVS.")
    parser.add_argument("gds", help="the hand-off GDS")
    parser.add_argument("--layout", required=True, help="the routed layout's GDS, which the sign-off run read")
    parser.add_argument("--report", required=True, help="report.json of that sign-off run")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "iwan_wpd.toml"), help="the sign-off configuration")
    arguments = parser.parse_args()

    with files.open_text(arguments.report) as handle:
        report_data = json.load(handle)
    with open(arguments.config, "rb") as handle:
        configured = tomllib.load(handle).get("files", {}).get("gds", "")
    report = files.Report()

    # The same bytes as the layout's GDS
    copy_hash = digest(arguments.gds)
    layout_hash = digest(arguments.layout)
    files.progress(f"{arguments.gds}: sha256 {copy_hash}")
    files.progress(f"{arguments.layout}: sha256 {layout_hash}")
    if copy_hash == layout_hash:
        report.add("copy of the layout", "PASS", f"sha256 {copy_hash[:16]}, the same as {os.path.basename(arguments.layout)}")
    else:
        report.add("copy of the layout", "MISS", f"sha256 {copy_hash[:16]} against the layout's {layout_hash[:16]}")

    # DRC and LVS of the sign-off run that read that file, unchanged since
    checks = report_data.get("checks", {})
    statuses = {name: checks.get(name, {}).get("status", "absent") for name in ("drc", "lvs")}
    newer = os.path.getmtime(arguments.report) > os.path.getmtime(arguments.layout)
    named = os.path.basename(configured) == os.path.basename(arguments.layout)
    if statuses == {"drc": "pass", "lvs": "pass"} and newer and named:
        report.add("DRC and LVS", "PASS", f"both passed in {arguments.report}, which ran on {configured} after it was written")
    else:
        problems = [f"{name} {status}" for name, status in statuses.items() if status != "pass"]
        if not newer:
            problems.append("the layout's GDS was written after the sign-off run")
        if not named:
            problems.append(f"the sign-off configuration reads {configured or 'no GDS'}")
        report.add("DRC and LVS", "MISS", "; ".join(problems))
    return report.finish()


if __name__ == "__main__":
    files.run(main)
