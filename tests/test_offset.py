# aclk offset check on its cases

import os
import shutil

from conftest import case, run_script

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
NETLIST = case("offset", "offset_case.v")
SPEF = case("offset", "offset_case.spef")


def libraries(corner):
    nldm = os.path.join(PLATFORM, "lib", "NLDM")
    return [corner, os.path.join(nldm, f"asap7sc7p5t_SEQ_RVT_{corner.upper()}_nldm_220123.lib"),
            os.path.join(nldm, f"asap7sc7p5t_INVBUF_RVT_{corner.upper()}_nldm_220122.lib.gz")]


def offset_check(tmp_path, sdc="offset_case.sdc", spef=SPEF, corners=("ss",), *extra):
    arguments = ["--netlist", NETLIST, "--spef", spef, "--sdc", case("offset", sdc), "--top", "offset_case",
                 "--lefs", os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
                 os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"), "--work", str(tmp_path)]
    for corner in corners:
        arguments += ["--libs", *libraries(corner)]
    return run_script("aclk_offset.py", *arguments, *extra)


def test_offset_within_margin_passes(tmp_path):
    code, output = offset_check(tmp_path, corners=("ss", "ff"))
    assert code == 0
    assert "ss: aclk mean clock arrival at 1 registers 32.736 ps with no offset, 42.736 ps at +10 ps, 22.736 ps at -10 ps" in output
    assert "ss: clk mean clock arrival at 2 registers 7.252 ps with no offset, 7.252 ps at +10 ps" in output
    assert "ff hold clk to aclk: worst 1.09 ps at +10 ps, u_core_launch/QN to u_csr/SI" in output
    assert "RESULT PASS" in output


def test_offset_that_breaks_hold_fails(tmp_path):
    code, output = offset_check(tmp_path, "offset_case_tight.sdc")
    assert code == 1
    assert "negative slack: ss hold clk to aclk at +10 ps: -5.567 ps from u_core_launch/QN to u_csr/SI" in output
    assert "at +0 ps" not in output.split("negative slack", 1)[1]
    assert "RESULT FAIL" in output


def test_clocks_without_paths_between_cannot_run(tmp_path):
    code, output = offset_check(tmp_path, "offset_case_apart.sdc")
    assert code == 2
    assert "no setup path from clk to aclk at offset +0 ps" in output
    assert "RESULT CANNOT RUN" in output


def test_net_without_parasitics_cannot_run(tmp_path):
    code, output = offset_check(tmp_path, spef=case("offset", "offset_case_unannotated.spef"))
    assert code == 2
    assert "1 loaded nets without parasitics (at most 0), such as u_core_launch/QN" in output


def test_missing_constraints_cannot_run(tmp_path):
    code, output = offset_check(tmp_path, "offset_case_missing.sdc")
    assert code == 2
    assert "missing file" in output and "offset_case_missing.sdc" in output


def test_unparsed_result_line_cannot_run(tmp_path):
    shutil.copy(case("offset", "unparsed", "ss.txt"), tmp_path / "ss.txt")
    code, output = offset_check(tmp_path, "offset_case.sdc", SPEF, ("ss",), "--reuse")
    assert code == 2
    assert "cannot parse 'slack 10 hold clk aclk 30.433 ps'" in output
