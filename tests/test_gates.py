# Clock gate closing check on its traces

from conftest import case, run_script


def gates(name):
    return run_script("gate_idle.py", "--trace", case("gates", name))


def test_gates_that_close_pass():
    code, output = gates("closed.txt")
    assert code == 0
    assert "PASS         gate ret in closed.txt: enable high at most 3 cycles" in output


def test_bank_gate_left_open_misses():
    code, output = gates("stuck_bank3.txt")
    assert code == 1
    assert "MISS         gate bank3 in stuck_bank3.txt" in output


def test_run_without_idle_stretch_cannot_run():
    code, output = gates("busy.txt")
    assert code == 2
    assert "never left the block idle" in output


def test_unfinished_trace_cannot_run():
    code, output = gates("unfinished.txt")
    assert code == 2
    assert "has no end line" in output


def test_trace_without_a_group_cannot_run():
    code, output = gates("missing_group.txt")
    assert code == 2
    assert "has no group dispatch" in output
