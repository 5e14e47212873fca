# Floorplan, keep-out and SLVT checks on their cases

import pytest

from conftest import case, run_script

SETTINGS = case("floorplan", "settings.mk")


def test_good_floorplan_passes():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"), "--settings", SETTINGS)
    assert code == 0
    assert "RESULT PASS" in output


@pytest.mark.parametrize("variant, item", [
    ("bad_orientation", "macro orientation"),
    ("bad_pin_side", "pin sides"),
    ("bad_layer", "routing layers"),
    ("bad_halo", "placement halo"),
    ("bad_chain_clock", "scan chains"),
    ("narrow_channel", "macro orientation"),
])
def test_bad_floorplan_misses(variant, item):
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", f"{variant}.def"), "--settings", SETTINGS)
    assert code == 1
    assert f"MISS         {item}:" in output


def test_off_target_settings_miss():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"),
                              "--settings", case("floorplan", "settings_off_target.mk"))
    assert code == 1
    assert "MISS         utilization setting:" in output
    assert "MISS         routing layers: MAX_ROUTING_LAYER is M9" in output


def test_frozen_outline_settings_pass():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"),
                              "--settings", case("floorplan", "settings_outline.mk"))
    assert "PASS         utilization setting: outline frozen" in output


def test_settings_without_outline_miss():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"),
                              "--settings", case("floorplan", "settings_no_outline.mk"))
    assert code == 1
    assert "MISS         utilization setting:" in output


def test_unstitched_chains_are_not_a_pass():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "unstitched.def"), "--settings", SETTINGS)
    assert code == 3
    assert "NOT CHECKED  scan chains" in output


def test_missing_def_cannot_run():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "absent.def"), "--settings", SETTINGS)
    assert code == 2
    assert "RESULT CANNOT RUN" in output


def test_keepout_clear_passes():
    code, output = run_script("check_keepout.py", case("keepout", "sensor_clear.def"))
    assert code == 0


def test_keepout_crossed_misses():
    code, output = run_script("check_keepout.py", case("keepout", "sensor_crossed.def"))
    assert code == 1
    assert "MISS         placement halo: 1 cells" in output
    assert "MISS         routing over sensor: 1 signal shapes" in output


def test_keepout_own_net_in_access_strip_passes():
    code, output = run_script("check_keepout.py", case("keepout", "sensor_strip_own.def"))
    assert code == 0


def test_keepout_other_net_in_access_strip_misses():
    code, output = run_script("check_keepout.py", case("keepout", "sensor_strip_foreign.def"))
    assert code == 1
    assert "MISS         routing over sensor: 1 signal shapes" in output


def test_keepout_needs_routing():
    code, output = run_script("check_keepout.py", case("floorplan", "good.def"))
    assert code == 2
    assert "holds no signal wiring" in output


def test_slvt_within_limit_passes():
    code, output = run_script("check_slvt.py", case("slvt", "within_limit.v"))
    assert code == 0
    assert "20.00% of 5 cells" in output


def test_slvt_over_limit_misses():
    code, output = run_script("check_slvt.py", case("slvt", "over_limit.v"))
    assert code == 1
    assert "40.00% of 5 cells" in output


def test_slvt_reads_def():
    code, output = run_script("check_slvt.py", case("floorplan", "good.def"))
    assert code == 0


def test_listed_miss_is_reported_not_failed():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "bad_pin_side.def"),
                              "--settings", case("floorplan", "settings.mk"),
                              "--pending", case("floorplan", "pending_pin_sides"))
    assert code == 0
    assert "pending      check_floorplan/pin_sides" in output


def test_unlisted_miss_still_fails():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "bad_halo.def"),
                              "--settings", case("floorplan", "settings.mk"),
                              "--pending", case("floorplan", "pending_pin_sides"))
    assert code == 1


def test_frozen_outline_holds_the_target_as_a_ceiling():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"),
                              "--settings", case("floorplan", "settings_outline.mk"),
                              "--synth", case("floorplan", "synth_small.v"))
    assert "PASS         starting utilization: 3.7% of the frozen core" in output
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"),
                              "--settings", case("floorplan", "settings_outline.mk"),
                              "--synth", case("floorplan", "synth_large.v"))
    assert code == 1
    assert "MISS         starting utilization: 59.7% of the frozen core" in output


def test_set_utilization_sizes_the_core_about_the_target():
    code, output = run_script("check_floorplan.py", "--def", case("floorplan", "good.def"),
                              "--settings", SETTINGS, "--synth", case("floorplan", "synth_small.v"))
    assert code == 1
    assert "MISS         starting utilization: 3.7% of the core" in output
