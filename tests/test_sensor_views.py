# Sensor views check on the views and their faulty cases, with the open simulator standing in for the project's

import pytest

from conftest import case, run_script

SIMULATOR = "iverilog -g2012 -o {work}/sim.vvp -c {filelist} -s {top} && vvp -n {work}/sim.vvp"


def check(tmp_path, *options):
    return run_script("check_sensor_views.py", "--sim", SIMULATOR, "--work", str(tmp_path), *options)


def test_views_pass(tmp_path):
    code, output = check(tmp_path)
    assert code == 0
    assert "PASS         model behaviour:" in output
    assert "RESULT PASS" in output


# The taller outline also leaves room for wires above the obstructions, which end at 10 um
@pytest.mark.parametrize("option, name, items", [
    ("--lef", "outline.lef", ["abstract outline", "abstract routing keep-out"]),
    ("--lef", "pin_off_edge.lef", ["abstract pin layers"]),
    ("--lef", "open_m5.lef", ["abstract routing keep-out"]),
    ("--lib", "ss=slow_output.lib", ["liberty ss output timing"]),
    ("--lib", "ss=falling_edge.lib", ["liberty ss output timing"]),
    ("--lib", "ss=trim_setup.lib", ["liberty ss trims"]),
    ("--lib", "ss=supply.lib", ["liberty ss supply"]),
    ("--model", "model_negedge.sv", ["model behaviour"]),
    ("--model", "model_no_minimum.sv", ["model behaviour"]),
    ("--model", "model_valid_held.sv", ["model behaviour"]),
])
def test_faulty_view_misses(tmp_path, option, name, items):
    corner, _, file_name = name.rpartition("=")
    value = f"{corner}={case('sensor', file_name)}" if corner else case("sensor", file_name)
    code, output = check(tmp_path, option, value)
    assert code == 1
    for item in items:
        assert f"MISS         {item}:" in output
    assert output.count("MISS ") == len(items)


def test_listed_miss_is_reported_only(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_sensor_views/liberty_ss_supply    case\n")
    code, output = check(tmp_path, "--lib", "ss=" + case("sensor", "supply.lib"), "--pending", str(pending))
    assert code == 0
    assert "pending      check_sensor_views/liberty_ss_supply" in output


def test_missing_requirements_cannot_run(tmp_path):
    code, output = check(tmp_path, "--spec", case("sensor", "interface_no_requirements.rst"))
    assert code == 2
    assert "RESULT CANNOT RUN" in output


def test_failing_simulator_cannot_run(tmp_path):
    code, output = run_script("check_sensor_views.py", "--sim", "false", "--work", str(tmp_path))
    assert code == 2


def test_no_simulator_is_not_a_pass(tmp_path):
    code, output = run_script("check_sensor_views.py", "--work", str(tmp_path))
    assert code == 3
    assert "NOT CHECKED  model behaviour" in output
