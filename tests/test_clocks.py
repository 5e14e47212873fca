# Clock tree report on its cases

import os
import shutil

from conftest import case, run_script

FUNC = "func=" + case("clocks", "func.sdc")
SHIFT = "shift=" + case("clocks", "shift.sdc")
TIGHT = "func=" + case("clocks", "func_tight.sdc")
NO_LIMIT = "func=" + case("clocks", "func_no_limit.sdc")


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
    assert "RESULT PASS" in output
    assert "clock-path slew, mode shift corner FF" in output
    assert "0 of 12 pins over 200 ps" in output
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


def test_slew_over_the_limit_misses(tmp_path):
    code, output = clock_report(tmp_path, "tree.def", "tree.spef", (TIGHT,), ("ss", "tt", "ff"))
    assert code == 1
    assert "RESULT MISS" in output
    assert "OVER clk" in output
    assert "clock-path slew, mode func corner TT" in output


def test_constraints_without_a_limit_cannot_run(tmp_path):
    code, output = clock_report(tmp_path, "tree.def", "tree.spef", (NO_LIMIT,))
    assert code == 2
    assert "sets no clock-path transition limit" in output


def test_pin_list_that_disagrees_cannot_run(tmp_path):
    code, _output = clock_report(tmp_path)
    assert code == 0
    pins = tmp_path / "func_ss.pins"
    pins.write_text("".join(pins.read_text().splitlines(keepends=True)[1:]))
    code, output = clock_report(tmp_path, "tree.def", "tree.spef", (FUNC,), ("ss",), "--reuse")
    assert code == 2
    assert "the pin list holds" in output
