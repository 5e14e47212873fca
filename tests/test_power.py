# Idle ratio and sensor supply drop on their cases

import os

import pytest

from conftest import ROOT, case, run_script, run_tool

POWER_CASE = {
    "POWER_NETLIST": case("power", "toggle.v"),
    "POWER_SPEF": case("power", "toggle.spef"),
    "POWER_SDC": case("power", "toggle.sdc"),
    "POWER_SCOPE": "tb/dut",
    "POWER_TOP": "toggle",
}
POWER_TCL = os.path.join(ROOT, "scripts", "power.tcl")
DROP_TCL = os.path.join(ROOT, "scripts", "vddts_drop.tcl")


def power_report(tmp_path, run):
    report = str(tmp_path / f"{run}.json")
    environment = dict(POWER_CASE, POWER_ACTIVITY=case("power", f"{run}.vcd"), POWER_REPORT=report)
    code, output = run_tool(["sta", "-no_init", "-exit", POWER_TCL], environment)
    assert code == 0
    assert "16 pins annotated, 0 not" in output
    return report


@pytest.fixture(scope="module")
def reports(tmp_path_factory):
    folder = tmp_path_factory.mktemp("power")
    return {run: power_report(folder, run) for run in ("workload", "idle_gated", "idle_ungated")}


def test_gated_idle_passes(reports):
    code, output = run_script("idle_ratio.py", "--idle", reports["idle_gated"], "--workload", reports["workload"])
    assert code == 0
    assert "PASS         idle ratio" in output


def test_ungated_idle_misses(reports):
    code, output = run_script("idle_ratio.py", "--idle", reports["idle_ungated"], "--workload", reports["workload"])
    assert code == 1
    assert "MISS         idle ratio" in output


def test_missing_report_cannot_run(reports, tmp_path):
    code, output = run_script("idle_ratio.py", "--idle", str(tmp_path / "absent.json"), "--workload", reports["workload"])
    assert code == 2


def test_power_script_needs_its_arguments(tmp_path):
    environment = dict(POWER_CASE, POWER_ACTIVITY=case("power", "absent.vcd"), POWER_REPORT=str(tmp_path / "x.json"))
    code, output = run_tool(["sta", "-no_init", "-exit", POWER_TCL], environment)
    assert code != 0
    assert "missing file" in output


def drop(variant, tmp_path, **extra):
    environment = {"DROP_DEF": case("vddts", f"sensor_grid_{variant}.def"), "DROP_SOURCE": "21.652 18.0",
                   "DROP_WORK": str(tmp_path)}
    environment.update(extra)
    return run_tool(["openroad", "-no_init", "-threads", "3", "-exit", DROP_TCL], environment)


def test_fed_sensor_passes(tmp_path):
    code, output = drop("good", tmp_path)
    assert code == 0
    assert "PASS         VDDTS" in output


def test_unfed_sensor_cannot_run(tmp_path):
    code, output = drop("unfed", tmp_path)
    assert code == 2
    assert "lands on no M9 wiring of VDDTS" in output


def test_drop_over_limit_misses(tmp_path):
    code, output = drop("good", tmp_path, DROP_LIMIT_PCT="0.01")
    assert code == 1
    assert "MISS         VDDTS" in output


def clock_slew(sdc):
    environment = dict(SLEW_NETLIST=case("power", "toggle.v"), SLEW_SPEF=case("power", "toggle.spef"),
                       SLEW_SDC=case("power", sdc), SLEW_TOP="toggle", SLEW_CORNER="ss")
    return run_tool(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "clock_slew.tcl")], environment)


def test_clock_slew_within_limit_passes():
    code, output = clock_slew("toggle_clock_slew.sdc")
    assert code == 0
    assert "PASS mode func corner SS: 3 clock pins" in output


def test_clock_slew_over_limit_misses():
    code, output = clock_slew("toggle_clock_slew_tight.sdc")
    assert code == 1
    assert "3 over" in output


def test_clock_slew_without_limit_is_not_applicable():
    code, output = clock_slew("toggle.sdc")
    assert code == 3
    assert "NOT APPLICABLE" in output


def test_signoff_reports_gated_idle_passes():
    code, output = run_script("idle_ratio.py", "--idle", case("power", "signoff_idle_gated.json"),
                              "--workload", case("power", "signoff_busy.json"))
    assert code == 0
    assert "PASS         idle ratio" in output


def test_signoff_reports_ungated_idle_misses():
    code, output = run_script("idle_ratio.py", "--idle", case("power", "signoff_idle_ungated.json"),
                              "--workload", case("power", "signoff_busy.json"))
    assert code == 1
    assert "MISS         idle ratio" in output


def test_signoff_report_without_power_cannot_run():
    code, output = run_script("idle_ratio.py", "--idle", case("power", "signoff_idle_unannotated.json"),
                              "--workload", case("power", "signoff_busy.json"))
    assert code == 2


def test_signoff_workload_idle_window_is_a_second_figure():
    code, output = run_script("idle_ratio.py", "--idle", case("power", "signoff_idle_gated.json"),
                              "--window", case("power", "signoff_window_gated.json"),
                              "--workload", case("power", "signoff_busy.json"))
    assert code == 0
    assert "PASS         idle ratio" in output
    assert "PASS         idle window ratio" in output


def test_signoff_ungated_workload_idle_window_misses():
    code, output = run_script("idle_ratio.py", "--idle", case("power", "signoff_idle_gated.json"),
                              "--window", case("power", "signoff_window_ungated.json"),
                              "--workload", case("power", "signoff_busy.json"))
    assert code == 1
    assert "MISS         idle window ratio" in output


def test_idle_report_of_another_run_cannot_run():
    code, output = run_script("idle_ratio.py", "--idle", case("power", "signoff_window_gated.json"),
                              "--workload", case("power", "signoff_busy.json"))
    assert code == 2
    assert "ran on test=workload, expected test=idle" in output
