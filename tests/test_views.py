# Hand-off view checks on their cases

import os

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


# The open simulator stands in for the project's, as in the reset check's tests
SIMULATOR = "iverilog -g2012 -o {work}/sim.vvp -c {filelist} -s {top} && vvp -n {work}/sim.vvp"


def netlist_run(tmp_path, variant, simulator=SIMULATOR):
    return run_script("check_netlist_sim.py", case("views", f"netlist_pipe{variant}.v"), "--sim", simulator,
                      "--design", case("views", "netlist_pipe.json"), "--runs", "+test=pipe", "--models",
                      "--work", str(tmp_path))


def test_netlist_passes_its_bench(tmp_path):
    code, output = netlist_run(tmp_path, "")
    assert code == 0
    assert "PASS         bench test=pipe: BENCH PASS on the netlist" in output


def test_broken_netlist_misses(tmp_path):
    code, output = netlist_run(tmp_path, "_broken")
    assert code == 1
    assert "MISS         bench test=pipe: the run fails" in output


def test_netlist_with_fill_cells_misses(tmp_path):
    code, output = netlist_run(tmp_path, "_filler")
    assert code == 1
    assert "MISS         no physical-only cells: the netlist holds FILLER_ASAP7_75t_R" in output


def test_run_without_verdict_cannot_run(tmp_path):
    code, output = netlist_run(tmp_path, "", simulator="true")
    assert code == 2
    assert "ended without a verdict" in output


SEQUENTIAL_SS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM",
                             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")


def parasitics(tmp_path, variant):
    return run_script("check_parasitics.py", case("views", f"parasitics_pipe{variant}.spef"),
                      "--netlist", case("views", "netlist_pipe.v"), "--top", "pipe_case", "--libs", SEQUENTIAL_SS,
                      "--work", str(tmp_path))


def test_full_parasitics_pass(tmp_path):
    code, output = parasitics(tmp_path, "")
    assert code == 0
    assert "PASS         parasitics_pipe.spef annotation: 4 of 4 nets annotated" in output


def test_net_without_parasitics_misses(tmp_path):
    code, output = parasitics(tmp_path, "_short")
    assert code == 1
    assert "MISS         parasitics_pipe_short.spef annotation: 1 loaded nets without full parasitics: u_first/QN" in output


def test_parasitics_of_another_netlist_miss(tmp_path):
    code, output = parasitics(tmp_path, "_unknown")
    assert code == 1
    assert "net stage_x not found" in output


def gds(tmp_path, copy_bytes, report, layout_first=True):
    layout = tmp_path / "6_final.gds"
    copy = tmp_path / "iwan_wpd.gds"
    layout.write_bytes(b"routed layout")
    copy.write_bytes(copy_bytes)
    report_path = tmp_path / "report.json"
    report_path.write_text(open(case("views", report)).read())
    if layout_first:
        os.utime(layout, (1000, 1000))
    else:
        os.utime(report_path, (1000, 1000))
    return run_script("check_gds.py", str(copy), "--layout", str(layout), "--report", str(report_path))


def test_copy_of_signed_off_layout_passes(tmp_path):
    code, output = gds(tmp_path, b"routed layout", "signoff_passed.json")
    assert code == 0
    assert "PASS         DRC and LVS" in output


def test_other_gds_misses(tmp_path):
    code, output = gds(tmp_path, b"earlier layout", "signoff_passed.json")
    assert code == 1
    assert "MISS         copy of the layout" in output


def test_failed_lvs_misses(tmp_path):
    code, output = gds(tmp_path, b"routed layout", "signoff_lvs_failed.json")
    assert code == 1
    assert "MISS         DRC and LVS: lvs fail" in output


def test_layout_written_after_signoff_misses(tmp_path):
    code, output = gds(tmp_path, b"routed layout", "signoff_passed.json", layout_first=False)
    assert code == 1
    assert "written after the sign-off run" in output


def constraints(tmp_path, variant):
    return run_script("check_constraints.py", case("views", f"constraints_pipe{variant}.sdc"),
                      "--netlist", case("views", "netlist_pipe.v"), "--top", "pipe_case", "--libs", SEQUENTIAL_SS,
                      "--work", str(tmp_path))


def test_plain_constraints_pass(tmp_path):
    code, output = constraints(tmp_path, "")
    assert code == 0
    assert "PASS         constraints_pipe.sdc reads cleanly" in output


def test_sourced_budget_misses(tmp_path):
    code, output = constraints(tmp_path, "_sourced")
    assert code == 1
    assert "MISS         constraints_pipe_sourced.sdc stands alone: 2 lines" in output


def test_unmatched_port_misses(tmp_path):
    code, output = constraints(tmp_path, "_unmatched")
    assert code == 1
    assert "port 'd_valid' not found" in output


INVERTERS_SS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM",
                            "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")


def gated_constraints(tmp_path, variant, openroad="openroad"):
    return run_script("check_constraints.py", case("views", f"constraints_gates_{variant}.sdc"),
                      "--netlist", case("views", "netlist_gates.v"), "--top", "gates_case",
                      "--libs", SEQUENTIAL_SS, INVERTERS_SS, "--openroad", openroad, "--work", str(tmp_path))


def test_scan_enable_on_flops_clocks_both_gates(tmp_path):
    for mode in ("func", "shift"):
        code, output = gated_constraints(tmp_path, mode)
        assert code == 0
        assert f"PASS         constraints_gates_{mode}.sdc clocks every register: 2 register clock pins" in output
        assert f"PASS         constraints_gates_{mode}.sdc constrains every endpoint" in output


def test_scan_enable_at_port_leaves_always_on_flop_unclocked(tmp_path):
    code, output = gated_constraints(tmp_path, "port_func")
    assert code == 1
    assert "MISS         constraints_gates_port_func.sdc clocks every register: 1 of 2 register clock pins unclocked" in output
    assert "such as u_always/CLK" in output
    assert "MISS         constraints_gates_port_func.sdc constrains every endpoint: 2 unconstrained endpoints" in output


def test_scan_enable_at_port_in_shift_leaves_every_flop_unclocked(tmp_path):
    code, output = gated_constraints(tmp_path, "port_shift")
    assert code == 1
    assert "clocks every register: 2 of 2 register clock pins unclocked" in output
    assert "MISS         constraints_gates_port_shift.sdc constrains every endpoint: 4 unconstrained endpoints" in output


# Stand-ins for the timer whose report lacks a section or does not add up, with the error each one gives
TRUNCATED_REPORTS = [
    ("CONSTRAINTS BEGIN\nCONSTRAINTS END\n", "no complete CLOCK ARRIVALS section"),
    ("CONSTRAINTS BEGIN\nCONSTRAINTS END\nCLOCK ARRIVALS BEGIN\nCLOCK ARRIVALS END\n", "no count of register clock pins"),
    ("CONSTRAINTS BEGIN\nCONSTRAINTS END\nCLOCK ARRIVALS BEGIN\nregister clock pins 2\nCLOCK ARRIVALS END\n"
     "NO CLOCK BEGIN\nNO CLOCK END\nUNCONSTRAINED BEGIN\nWarning: There are 3 unconstrained endpoints.\n  q\n"
     "UNCONSTRAINED END\n", "the timer counts 3 unconstrained endpoints and lists 1 lines"),
]


def test_incomplete_report_cannot_run(tmp_path):
    for report, error in TRUNCATED_REPORTS:
        timer = tmp_path / "timer.sh"
        timer.write_text(f"#!/bin/sh\nprintf '{report}'\n")
        timer.chmod(0o755)
        code, output = gated_constraints(tmp_path, "func", openroad=str(timer))
        assert code == 2
        assert error in output


def timing(tmp_path, view, corner="FF"):
    nldm = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(nldm, f"asap7sc7p5t_{group}") for group in
                 (f"INVBUF_RVT_{corner}_nldm_220122.lib.gz", f"SIMPLE_RVT_{corner}_nldm_211120.lib.gz", f"SEQ_RVT_{corner}_nldm_220123.lib")]
    return run_script("check_timing_views.py", case("views", view), "--design", case("views", "timing_case.v"),
                      "--sdc", case("views", "timing_case.sdc"), "--top", "timing_case", "--libs", *libraries,
                      "--interfaces", "a", "y", "--constant", "test_mode", "--scan-enable", "", "--work", str(tmp_path))


def test_view_of_its_corner_passes(tmp_path):
    code, output = timing(tmp_path, "timing_ff.lib")
    assert code == 0
    assert "PASS         y* timing" in output
    assert "PASS         input-to-output arcs: 4 checks" in output
    assert "1 that only test_mode opens, which the functional view leaves out: b to w" in output


def test_slow_clock_to_output_misses(tmp_path):
    code, output = timing(tmp_path, "timing_ff_slow_output.lib")
    assert code == 1
    assert "MISS         y* timing" in output


def test_missing_input_to_output_arc_misses(tmp_path):
    code, output = timing(tmp_path, "timing_ff_no_arc.lib")
    assert code == 1
    assert "MISS         input-to-output arcs: 4 only in the flat block (b to z (max)" in output


def test_view_of_another_corner_misses(tmp_path):
    code, output = timing(tmp_path, "timing_ss.lib")
    assert code == 1
    assert "MISS         y* timing" in output


def test_constraints_without_load_cannot_run(tmp_path):
    code, output = run_script("check_timing_views.py", case("views", "timing_ff.lib"), "--design", case("views", "timing_case.v"),
                              "--sdc", case("views", "constraints_pipe_budget.tcl"), "--libs", SEQUENTIAL_SS,
                              "--work", str(tmp_path))
    assert code == 2
    assert "sets no load" in output
