# DRC window coverage on its cases

from conftest import case, run_script


def test_two_draws_count_their_union():
    code, output = run_script("drc_windows.py", "count", case("drc_windows", "seed_a.csv"), case("drc_windows", "seed_b.csv"))
    assert code == 0
    assert "RESULT 3 of 4" in output
    assert "  2: (0.000, 10.000) (10.000, 20.000)" in output


def test_unparsed_row_cannot_run():
    code, output = run_script("drc_windows.py", "count", case("drc_windows", "seed_a.csv"), case("drc_windows", "unparsed.csv"))
    assert code == 2
    assert "RESULT CANNOT RUN" in output


def test_run_without_clips_cannot_run(tmp_path):
    code, output = run_script("drc_windows.py", "record", "--run", str(tmp_path), "--seed", "1", "--out", str(tmp_path / "seed.csv"))
    assert code == 2
    assert "no window clips" in output
