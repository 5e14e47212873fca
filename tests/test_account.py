# Cell and power account on the small test block

import json

from conftest import case, run_script

CASE = case("account")


def cell_account(tmp_path, def_path=None):
    report = tmp_path / "cells.json"
    code, output = run_script("cell_account.py", "--synth", case("account", "synth.v"),
                              "--def", def_path or case("account", "final.def"),
                              "--stage", "place=" + case("account", "place.def"), "--json", str(report))
    return code, output, report


def power_account(tmp_path, activity=None, netlist=None):
    report = tmp_path / "power.json"
    code, output = run_script("power_account.py", "--power", case("account", "power"),
                              "--activity", activity or case("account", "activity.tcl"),
                              "--netlist", netlist or case("account", "final.v"),
                              "--synth", case("account", "synth.v"), "--json", str(report))
    return code, output, report


def broken_copy(tmp_path, name, old, new):
    path = tmp_path / name
    text = open(case("account", name)).read()
    assert old in text
    path.write_text(text.replace(old, new, 1))
    return str(path)


def test_cells_by_kind(tmp_path):
    code, _, report = cell_account(tmp_path)
    assert code == 0
    result = json.loads(report.read_text())
    rows = {kind: row["cells"] for kind, row in result["rows"].items()}
    assert result["synth_cells"] == 4 and result["removed"] == 1
    assert rows == {"synthesized": 3, "tap cells": 1, "port buffers": 1, "clock tree": 1, "hold buffers": 1,
                    "setup repair": 1, "slew and load repair": 0, "spare cells": 0, "other": 0}
    assert result["changes"] == {"scan swap": 2, "Vt swapped": 1}
    assert result["stages"]["setup repair"] == {"place": 1}
    assert result["stages"]["hold buffers"] == {"final": 1}


def test_power_by_kind(tmp_path):
    code, _, report = power_account(tmp_path)
    assert code == 0
    result = json.loads(report.read_text())
    kinds = result["kinds"]
    assert abs(sum(kinds.values()) - 8.766e-3) < 1e-6
    assert abs(kinds["register clock pins"] - 2.4e-3) < 1e-6
    assert abs(kinds["clock tree and gates"] - 5e-3) < 1e-6
    assert result["registers_still"] == 1
    assert list(result["holds"]) == ["register data pins"]
    assert result["holds"]["register data pins"]["cells"] == 1


def test_def_count_mismatch_fails(tmp_path):
    bad = broken_copy(tmp_path, "final.def", "COMPONENTS 9 ;", "COMPONENTS 10 ;")
    code, _, _ = cell_account(tmp_path, def_path=bad)
    assert code == 1


def test_missing_def_fails(tmp_path):
    code, _, _ = cell_account(tmp_path, def_path=str(tmp_path / "none.def"))
    assert code == 1


def test_unparsed_activity_fails(tmp_path):
    bad = broken_copy(tmp_path, "activity.tcl", 'set "::so::activity(a)" {2e+08 0.5}', 'set "::so::activity(a)" {2e+08}')
    code, _, _ = power_account(tmp_path, activity=bad)
    assert code == 1


def test_cut_activity_fails(tmp_path):
    bad = broken_copy(tmp_path, "activity.tcl", "foreach {objects setter}", "# foreach {objects setter}")
    code, _, _ = power_account(tmp_path, activity=bad)
    assert code == 1


def test_unparsed_netlist_fails(tmp_path):
    bad = broken_copy(tmp_path, "final.v", "BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(net2));", "BUFx2_ASAP7_75t_R hold1 .A(n1);")
    code, _, _ = power_account(tmp_path, netlist=bad)
    assert code == 1


def test_netlist_of_another_layout_fails(tmp_path):
    bad = broken_copy(tmp_path, "final.v", "  INVx2_ASAP7_75t_R rebuffer1 (.A(q), .Y(y));\n", "")
    code, _, _ = power_account(tmp_path, netlist=bad)
    assert code == 1
