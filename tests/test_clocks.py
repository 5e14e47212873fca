# Clock tree report on its cases

import os
import shutil

from conftest import case, run_script

FUNC = "func=" + case("clocks", "func.sdc")
SHIFT = "shift=" + case("clocks", "shift.sdc")


def clock_report(tmp_path, def_name="tree.def", spef_name="tree.spef", modes=(FUNC,), corners=("ss",), *extra):
    arguments = ["--def", case("clocks", def_name), "--spef", case("clocks", spef_name), "--work", str(tmp_path),
                 "--corners", *corners]
    for mode in modes:
        arguments += ["--sdc", mode]
    return run_script("clock_trees.py", *arguments, *extra)


def test_tree_reports_every_group(tmp_path):
    table = tmp_path / "table.rst"
    code, output = clock_report(tmp_path, "tree.def", "tree.spef", (FUNC, SHIFT), ("ss", "ff"), "--table", str(table))
    assert code == 0
    assert "RESULT REPORTED" in output
    assert output.count("clk, u_cg_work                          2") == 4
    assert output.count("aclk, u_cg_axi                          1") == 4
    assert "aclk less clk, mean at the registers" in output
    assert "   * - clk, u_cg_always" in table.read_text()


def test_clock_without_sinks_cannot_run(tmp_path):
    code, output = clock_report(tmp_path, "tree_no_sensor_clock.def")
    assert code == 2
    assert "clock sens_clk has no sinks in mode func at corner ss" in output


def test_tree_net_without_parasitics_cannot_run(tmp_path):
    code, output = clock_report(tmp_path, "tree.def", "tree_unannotated.spef")
    assert code == 2
    assert "clock clk has 1 tree nets without parasitics" in output


def test_gate_held_open_leaves_sinks_untimed(tmp_path, monkeypatch):
    monkeypatch.setenv("CLOCK_FREE_INPUTS", "none")
    code, output = clock_report(tmp_path)
    assert code == 2
    assert "sinks without a clock arrival" in output


def test_missing_clock_section_cannot_run(tmp_path):
    shutil.copy(case("clocks", "missing_section", "func_ss.json"), tmp_path / "func_ss.json")
    code, output = clock_report(tmp_path, "tree.def", "tree.spef", (FUNC,), ("ss",), "--reuse")
    assert code == 2
    assert "has no section for clock aclk" in output


def test_missing_report_cannot_run(tmp_path):
    code, output = clock_report(tmp_path, "tree.def", "tree.spef", (FUNC,), ("ss",), "--reuse")
    assert code == 2
    assert "missing report" in output
    assert not os.path.exists(tmp_path / "clock_trees.json")
