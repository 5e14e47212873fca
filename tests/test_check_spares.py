# Spare cell check on its cases

import pytest

from conftest import case, run_script

MAP = case("spares", "spares.csv")
LAYOUT = case("spares", "routed.def")
CELLS = case("spares", "cells.lef")


def variant(tmp_path, source, changes, name):
    """Copy a case file with each (old, new) text replaced; every old text must be found."""
    with open(source) as handle:
        text = handle.read()
    for old, new in changes:
        assert old in text, f"'{old}' is not in {source}"
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def check(map_path=MAP, def_path=LAYOUT, reach="30"):
    code, output = run_script("check_spares.py", "--map", map_path, "--def", def_path, "--lef", CELLS,
                              "--reach", reach)
    last = output.strip().splitlines()[-1]
    return code, output, last


def test_good_case_passes():
    code, output, last = check()
    assert code == 0
    assert last.startswith("spare check: PASS 8 spares in 3 clusters, 1.035 um2, worst reach 18.77 um")
    assert "chain 0: 3 flops from scan_in[0] to scan_out[0]" in output
    assert "chain 1: 2 flops from scan_in[1] to scan_out[1]" in output
    assert "worst reach 18.77 um from reg_c (clk) to cluster c00, mean 7.14 um over 3 registers" in output
    assert "failure:" not in output


# Layout variants
@pytest.mark.parametrize("changes, message", [
    ([("spare_c00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 11394 10800 )", "spare_c00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 11448 10800 )")],
     "spare_c00_nand0: moved to (11.448, 10.800) um, the map has (11.394, 10.800)"),
    ([("spare_w0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 3402 29970 ) FS", "spare_w0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 3402 29970 ) N")],
     "spare_w0_tie0: orientation N, the map has FS"),
    ([("spare_c00_nand0 NAND2x1_ASAP7_75t_R", "spare_c00_nand0 NAND2x2_ASAP7_75t_R")],
     "spare_c00_nand0: resized to NAND2x2_ASAP7_75t_R, the map has NAND2x1_ASAP7_75t_R"),
    ([("    - spare_c01_inv0 INVx1_ASAP7_75t_R + FIXED ( 40014 10800 ) N ;\n", "")],
     "spare_c01_inv0: missing from the DEF"),
    ([("( spare_c00_nand0 A ) ( spare_c00_nand0 B ) +", "( spare_c00_nand0 A ) +"),
      ("( spare_c01_inv0 A ) +", "( spare_c01_inv0 A ) ( spare_c00_nand0 B ) +")],
     "spare_c00_nand0/B: net tie_c01_0 is driven by spare_c01_tie0/L of cluster c01, the map ties it by spare_c00_tie1/L"),
    ([("( PIN d_in ) ( reg_a D )", "( PIN d_in )"),
      ("END NETS", "    - nand_out ( spare_c00_nand0 Y ) ( reg_a D ) + USE SIGNAL ;\nEND NETS")],
     "spare_c00_nand0/Y: open output is connected by net nand_out to reg_a/D"),
    ([("( spare_c00_flop0 CLK )", ""), ("( spare_w0_flop0 CLK )", "( spare_w0_flop0 CLK ) ( spare_c00_flop0 CLK )")],
     "spare_c00_flop0/CLK: clocked from u_cg_axi.u_icg/GCLK, the map has u_cg_always.u_icg/GCLK"),
    ([("( spare_c00_flop0 SE )", ""), ("( scan_en_inverter1 A )", "( scan_en_inverter1 A ) ( spare_c00_flop0 SE )")],
     "spare_c00_flop0/SE: reached from scan_en through an odd number of inverters (1)"),
    ([("( reg_a QN ) ( spare_c00_flop0 SI )", "( reg_a QN ) ( chain_buffer A )"),
      ("( spare_c00_flop0 QN ) ( chain_buffer A )", "( spare_c00_flop0 QN ) ( spare_c00_flop0 SI )")],
     "spare_c00_flop0: not on chain 0"),
    ([("NETS 25 ;", "NETWORKS 25 ;"), ("END NETS", "END NETWORKS")],
     "has no NETS section"),
], ids=["moved", "turned", "resized", "missing", "other_cluster_tie", "open_output_connected", "wrong_gate",
        "inverted_scan_enable", "off_chain", "no_nets"])
def test_bad_layout_fails(tmp_path, changes, message):
    code, output, last = check(def_path=variant(tmp_path, LAYOUT, changes, "routed.def"))
    assert code == 1
    assert message in output
    assert last.startswith("spare check: FAIL")


# Map variants
@pytest.mark.parametrize("changes, message", [
    ([("aclk,1,D=tie:spare_w0_tie0", "aclk,0,D=tie:spare_w0_tie0")],
     "spare_w0_flop0: not on chain 0"),
    ([("CLK=clock:u_cg_always.u_icg", "CLK=clock:u_cg_axi.u_icg")],
     "spare_c00_flop0/CLK: clocked from u_cg_always.u_icg/GCLK, the map has u_cg_axi.u_icg/GCLK"),
    ([("aclk,1,", "clk,1,")],
     "spare_w0_flop0/CLK: gate u_cg_axi.u_icg is clocked from aclk, the map has clk"),
    ([("A=tie:spare_c01_tie0", "A=tie:spare_c00_tie0")],
     "spare_c01_inv0/A is tied by spare_c00_tie0 of cluster c00, not of its own cluster c01"),
    ([("L=tie\nspare_c01_inv0", "L=tie\nspare_c00_nand1 NAND2x1_ASAP7_75t_R c00 gate\nspare_c01_inv0")],
     "spares.csv:7: 1 columns where 10 are expected"),
    ([("Y=open\nspare_c00_tie0", "Y=floating\nspare_c00_tie0")],
     "spares.csv:4: unknown pin form 'Y=floating'"),
    ([("spare_w0_flop0,SDFHx1_ASAP7_75t_R,w0,flop,2.052,29.970,MX", "spare_w0_flop0,SDFHx1_ASAP7_75t_R,w0,flop,2.052,29.970,FLIPPED")],
     "spares.csv:9: unknown orientation 'FLIPPED'"),
], ids=["off_chain", "wrong_gate", "wrong_clock", "tie_of_other_cluster", "bad_column_count", "unknown_pin_form",
        "unknown_orientation"])
def test_bad_map_fails(tmp_path, changes, message):
    code, output, last = check(map_path=variant(tmp_path, MAP, changes, "spares.csv"))
    assert code == 1
    assert message in output
    assert last.startswith("spare check: FAIL")


def test_reach_exceeded_fails():
    code, output, last = check(reach="15")
    assert code == 1
    assert "failure: reach 18.77 um from reg_c to cluster c00 exceeds 15 um" in output
    assert last.startswith("spare check: FAIL 1 failure in")


def test_register_without_spare_flop_of_its_clock_fails(tmp_path):
    changes = [("spare_w0_flop0,SDFHx1_ASAP7_75t_R,w0,flop,2.052,29.970,MX,aclk,1,D=tie:spare_w0_tie0 SE=scan_en SI=scan QN=scan CLK=clock:u_cg_axi.u_icg\n", "")]
    code, output, last = check(map_path=variant(tmp_path, MAP, changes, "spares.csv"))
    assert code == 1
    assert "reg_b: no cluster holds a spare flop on aclk" in output


def test_empty_map_fails(tmp_path):
    path = tmp_path / "spares.csv"
    path.write_text("# generated-by: nothing\ninstance,master,cluster,kind,x_um,y_um,orient,clock,chain,pins\n")
    code, output, last = check(map_path=str(path))
    assert code == 1
    assert "lists no spares" in output
    assert last.startswith("spare check: FAIL")


def test_missing_def_fails(tmp_path):
    code, output, last = check(def_path=str(tmp_path / "absent.def"))
    assert code == 1
    assert "missing DEF" in output
    assert last.startswith("spare check: FAIL")
