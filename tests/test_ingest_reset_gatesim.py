# Gate-level ingest reset sweep on bad inputs
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "ingest_reset_gatesim")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ingest_reset_gatesim as gatesim  # noqa: E402
from gate_netlist import CheckError  # noqa: E402


def log(name):
    return open(os.path.join(CASE, name)).read()


def test_good_output_gives_a_row_per_offset():
    rows = gatesim.parse_chunk(log("good.log"), [60, 500], 0)
    assert [(row["offset"], row["outcome"]) for row in rows] == [(60, "OK-kept"), (500, "OK-dropped")]


@pytest.mark.parametrize("name, message", [
    ("no_done.log", "no BENCH DONE line"),
    ("not_annotated.log", "were not annotated"),
    ("sdf_error.log", "SDF messages"),
    ("trial_error.log", "no_clock_phase_for_fe_lead"),
    ("garbled.log", "unparsed line"),
])
def test_incomplete_output_fails(name, message):
    with pytest.raises(CheckError, match=re.escape(message)):
        gatesim.parse_chunk(log(name), [60, 500], 0)


def test_missing_offset_and_exit_code_fail():
    with pytest.raises(CheckError, match="2 trial rows for 3 offsets"):
        gatesim.parse_chunk(log("good.log"), [60, 500, 700], 0)
    with pytest.raises(CheckError, match="vvp exit 1"):
        gatesim.parse_chunk(log("good.log"), [60, 500], 1)
    with pytest.raises(CheckError, match="time-out"):
        gatesim.parse_chunk(log("good.log") + "TIMEOUT\n", [60, 500], -9)


def test_bad_offset_fails_the_verdict(capsys):
    assert gatesim.report(gatesim.parse_chunk(log("good.log"), [60, 500], 0), "good", 0.0) == 0
    assert gatesim.report(gatesim.parse_chunk(log("bad_mixed.log"), [60, 500], 0), "bad", 0.0) == 1
    output = capsys.readouterr().out
    assert "PASS good" in output
    assert "FAIL bad: 1 of 2 offsets BAD (BAD-mixed), offsets 500 to 500 ps" in output


def clean(tmp_path, sdf, set_clear):
    netlist = os.path.join(CASE, "tiny_node.v")
    _, names = gatesim.simulation_netlist(netlist, str(tmp_path))
    out = str(tmp_path / "node.sdf")
    gatesim.clean_sdf(os.path.join(CASE, sdf), os.path.join(CASE, set_clear), open(netlist).read(), names, out)
    return open(out).read()


def test_sdf_is_cleaned_for_icarus(tmp_path):
    text = clean(tmp_path, "tiny_node.sdf", "set_clear.txt")
    assert "(TIMESCALE 1ns)" in text
    assert "COND" not in text and "INTERCONNECT" not in text and "TIMINGCHECK" not in text
    assert "(INSTANCE u_core_clock_mux_u_mux)" in text
    assert "(IOPATH A1 Y (0.000000) (0.000000))" in text
    assert "(IOPATH CLK QN (0.055000) (0.056000))" in text
    assert "(IOPATH RESETN QN (0.063270) (0.063270))" in text
    assert "IOPATH SETN" not in text
    assert "(IOPATH A Y (0.005164) (0.004055))" in text


def test_sdf_with_wires_or_without_reset_delays_fails(tmp_path):
    with pytest.raises(CheckError, match="interconnect delays are not zero"):
        clean(tmp_path, "wired.sdf", "set_clear.txt")
    with pytest.raises(CheckError, match="no RESETN to QN delay"):
        clean(tmp_path, "tiny_node.sdf", "set_clear_missing.txt")
