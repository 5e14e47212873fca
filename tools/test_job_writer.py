# Equivalence job writer on its cases

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "reference")


def write_job(tmp_path, findings):
    work = tmp_path / "work"
    (work / "in").mkdir(parents=True)
    shutil.copy(os.path.join(CASES, findings), work / "in" / "findings.txt")
    stages = tmp_path / "stages"
    stages.mkdir()
    command = [sys.executable, os.path.join(ROOT, "tools", "eqcheck_job.py"), "--work", str(work),
               "--netlist", os.path.join(CASES, "netlist.v"), "--stages", str(stages), "--lib", "cells.lib"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result, work


def test_read_past_end_stops_the_job(tmp_path):
    result, work = write_job(tmp_path, "findings_past_end.txt")
    assert result.returncode != 0
    assert "reads past the end of an array" in result.stderr
    assert not (work / "job.yaml").exists()


def test_multiplexer_defaults_keep_x_free(tmp_path):
    result, work = write_job(tmp_path, "findings_defaults.txt")
    assert result.returncode == 0
    assert "golden_x: free" in (work / "job.yaml").read_text()
