# Hand-off view checks on their cases

from conftest import case, run_script

PLACEMENT = case("views", "abstract_placement.def")


def abstract(variant):
    return run_script("check_abstract.py", case("views", f"abstract_{variant}.lef.gz"), "--def", PLACEMENT)


def test_planned_abstract_passes():
    code, output = abstract("good")
    assert code == 0
    assert "PASS         core5 link pins: 503 pins on the south edge, on M5 and M7" in output
    assert "PASS         obstructions over the sensor" in output


def test_pin_off_its_edge_misses():
    code, output = abstract("pin_off_edge")
    assert code == 1
    assert "MISS         core5 link pins: 1 off the south edge or its layers, such as core5_ret_data[7]" in output


def test_open_layer_over_sensor_misses():
    code, output = abstract("sensor_open")
    assert code == 1
    assert "MISS         obstructions over the sensor" in output
    assert "M3 0.00%" in output


def test_missing_sensor_supply_misses():
    code, output = abstract("no_vddts")
    assert code == 1
    assert "MISS         supply VDDTS" in output


def test_missing_layout_cannot_run():
    code, output = run_script("check_abstract.py", case("views", "abstract_good.lef.gz"), "--def", case("views", "absent.def"))
    assert code == 2
    assert "missing file" in output
