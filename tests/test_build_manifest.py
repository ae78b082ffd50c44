# Build manifest checks
import importlib.util
import os
import shutil
import struct
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "build_manifest.py")
CASES = os.path.join(ROOT, "tests", "cases")
GOOD = os.path.join(CASES, "manifest_good")
spec = importlib.util.spec_from_file_location("build_manifest", SCRIPT)
build_manifest = importlib.util.module_from_spec(spec)
spec.loader.exec_module(build_manifest)

# GDSII record types
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x00, 0x01, 0x02, 0x03, 0x04
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, SREF, LAYER, DATATYPE, XY, ENDEL, SNAME = 0x08, 0x0A, 0x0D, 0x0E, 0x10, 0x11, 0x12

# 1e-3 user unit and 1e-9 m database unit as GDSII eight-byte reals
UNIT_VALUES = bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")


def record(kind, data_type=0, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def structure(name, body):
    return record(BGNSTR, 2, bytes(24)) + record(STRNAME, 6, name.encode()) + body + record(ENDSTR)


def gds(top=True, header=True, endlib=True):
    cell = (record(BOUNDARY) + record(LAYER, 2, struct.pack(">h", 1)) + record(DATATYPE, 2, struct.pack(">h", 0))
            + record(XY, 3, struct.pack(">10i", 0, 0, 1080, 0, 1080, 270, 0, 270, 0, 0)) + record(ENDEL))
    placement = (record(SREF) + record(SNAME, 6, b"DFFHQNx1_ASAP7_75t_R")
                 + record(XY, 3, struct.pack(">2i", 2052, 1350)) + record(ENDEL))
    data = record(HEADER, 2, struct.pack(">h", 600)) if header else b""
    data += record(BGNLIB, 2, bytes(24)) + record(LIBNAME, 6, b"sic_node.DB") + record(UNITS, 5, UNIT_VALUES)
    data += structure("DFFHQNx1_ASAP7_75t_R", cell)
    if top:
        data += structure("sic_node", placement)
    if endlib:
        data += record(ENDLIB)
    return data


# The committed GDS cases are written by this generator (python3 tests/test_build_manifest.py)
GDS_CASES = {
    "manifest_good/sic_node.gds": gds(),
    "manifest_bad_gds/no_header.gds": gds(header=False),
    "manifest_bad_gds/no_endlib.gds": gds(endlib=False),
    "manifest_bad_gds/cut_short.gds": gds()[:-6],
    "manifest_bad_gds/no_top.gds": gds(top=False),
    "manifest_bad_gds/no_endstr.gds": gds()[:-8] + record(ENDLIB),
    "manifest_bad_gds/after_endlib.gds": gds() + structure("sic_node_spare", b""),
}

OPTIONS = {"netlist": "--netlist", "def": "--def", "spef": "--spef", "gds": "--gds"}
SUFFIX = {"netlist": "v", "def": "def", "spef": "spef", "gds": "gds"}


def inputs(folder=GOOD, **replace):
    arguments = ["--level", "node"]
    for kind, option in OPTIONS.items():
        arguments += [option, replace.get(kind, os.path.join(folder, f"sic_node.{SUFFIX[kind]}"))]
    return arguments


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_committed_gds_cases_match_generator():
    for name, data in GDS_CASES.items():
        with open(os.path.join(CASES, name), "rb") as handle:
            assert handle.read() == data, f"{name} is stale, rerun the generator"


def test_good_build_matches_committed_manifest(tmp_path):
    out = tmp_path / "manifest.txt"
    result = run(*inputs(), "--out", str(out))
    assert result.returncode == 0
    with open(os.path.join(GOOD, "manifest.txt")) as handle:
        assert out.read_text() == handle.read()


def test_figures_of_the_good_inputs():
    assert build_manifest.check_netlist(os.path.join(GOOD, "sic_node.v"), "sic_node") == "module=sic_node,cells=6"
    assert build_manifest.check_netlist(os.path.join(GOOD, "sic_node.v"), "sic_node_tie") == "module=sic_node_tie,cells=1"
    assert build_manifest.check_def(os.path.join(GOOD, "sic_node.def"), "sic_node") == "components=6,nets=3"
    assert build_manifest.check_spef(os.path.join(GOOD, "sic_node.spef"), "sic_node") == "d_nets=2"
    assert build_manifest.check_gds(os.path.join(GOOD, "sic_node.gds"), "sic_node") == "structures=2"


def test_netlist_instance_lists_attributes_and_escaped_keywords(tmp_path):
    netlist = tmp_path / "sic_node.v"
    netlist.write_text(
        "`timescale 1ns/1ps\n"
        "module sic_node (a, y);\n input a;\n output y;\n wire \\endmodule ;\n"
        " (* keep *) BUFx2_ASAP7_75t_L first (.A(a), .Y(\\endmodule )), second (.A(\\endmodule ), .Y(y));\n"
        " sic_node_delay #(.STAGES(2), .NAME(\"a;b\")) chain (.A(a), .Y());\n"
        "endmodule\n"
    )
    assert build_manifest.check_netlist(str(netlist), "sic_node") == "module=sic_node,cells=3"


def test_manifest_holds_no_build_path(tmp_path):
    first = tmp_path / "rel" / "build" / "sic_node"
    second = tmp_path / "other" / "sic_node"
    for folder in (first, second):
        shutil.copytree(GOOD, folder)
        assert run(*inputs(str(folder)), "--out", str(folder / "manifest.txt")).returncode == 0
    text = (first / "manifest.txt").read_text()
    assert text == (second / "manifest.txt").read_text()
    assert text.splitlines()[0] == "# generated by scripts/build_manifest.py for sic_node (level node)"
    assert str(tmp_path) not in text


def test_zero_padding_after_endlib_is_accepted(tmp_path):
    padded = tmp_path / "sic_node.gds"
    data = gds()
    padded.write_bytes(data + bytes(2048 - len(data) % 2048))
    assert build_manifest.check_gds(str(padded), "sic_node") == "structures=2"


BAD = [
    ("netlist", "manifest_bad_netlist/no_endmodule.v", "module sic_node has no endmodule"),
    ("netlist", "manifest_bad_netlist/wrong_top.v", "top module sic_node not found"),
    ("netlist", "manifest_bad_netlist/no_module.v", "no module/endmodule found"),
    ("netlist", "manifest_bad_netlist/behavioural.v", "not gate level ('always' statement)"),
    ("def", "manifest_bad_def/no_end_design.def", "last statement is not END DESIGN"),
    ("def", "manifest_bad_def/cut_short.def", "no END NETS"),
    ("def", "manifest_bad_def/wrong_design.def", "DESIGN is sic_top, expected sic_node"),
    ("def", "manifest_bad_def/short_components.def", "COMPONENTS header says 7 but 6 entries follow"),
    ("def", "manifest_bad_def/no_nets.def", "no NETS section"),
    ("spef", "manifest_bad_spef/no_header.spef", "first line is not a *SPEF header"),
    ("spef", "manifest_bad_spef/no_d_net.spef", "no *D_NET entries"),
    ("spef", "manifest_bad_spef/cut_short.spef", "2 nets but 1 *END lines"),
    ("spef", "manifest_bad_spef/wrong_design.spef", "*DESIGN is sic_top, expected sic_node"),
    ("gds", "manifest_bad_gds/no_header.gds", "first record is not HEADER"),
    ("gds", "manifest_bad_gds/no_endlib.gds", "last record is not ENDLIB"),
    ("gds", "manifest_bad_gds/cut_short.gds", "is cut short"),
    ("gds", "manifest_bad_gds/no_top.gds", "no structure named sic_node"),
    ("gds", "manifest_bad_gds/no_endstr.gds", "2 BGNSTR but 1 ENDSTR"),
    ("gds", "manifest_bad_gds/after_endlib.gds", "data after ENDLIB"),
]


@pytest.mark.parametrize("kind, name, message", BAD, ids=[case[1] for case in BAD])
def test_bad_input_fails_and_writes_nothing(tmp_path, kind, name, message):
    out = tmp_path / "manifest.txt"
    path = os.path.join(CASES, name)
    result = run(*inputs(**{kind: path}), "--out", str(out))
    assert result.returncode == 1
    assert "build_manifest: FAIL 1 bad input(s)" in result.stderr
    assert f"{kind} {path}: " in result.stderr
    assert message in result.stderr
    assert not out.exists()


def test_missing_and_empty_inputs_fail(tmp_path):
    empty = tmp_path / "empty.spef"
    empty.touch()
    missing = str(tmp_path / "absent.gds")
    result = run(*inputs(spef=str(empty), gds=missing), "--out", str(tmp_path / "manifest.txt"))
    assert result.returncode == 1
    assert "FAIL 2 bad input(s)" in result.stderr
    assert f"spef {empty}: empty" in result.stderr
    assert f"gds {missing}: missing" in result.stderr


def test_design_option_overrides_level(tmp_path):
    result = run(*inputs(), "--design", "sic_top", "--out", str(tmp_path / "manifest.txt"))
    assert result.returncode == 1
    assert "FAIL 4 bad input(s)" in result.stderr
    assert "top module sic_top not found" in result.stderr


def test_check_passes_on_the_same_build():
    result = run(*inputs(), "--check", os.path.join(GOOD, "manifest.txt"))
    assert result.returncode == 0
    assert "build_manifest: PASS" in result.stdout


def test_check_prints_each_differing_row(tmp_path):
    folder = tmp_path / "sic_node"
    shutil.copytree(GOOD, folder)
    with open(folder / "sic_node.spef", "a") as handle:
        handle.write("\n")
    (folder / "sic_node.gds").write_bytes(gds() + bytes(2))
    result = run(*inputs(str(folder)), "--check", os.path.join(GOOD, "manifest.txt"))
    assert result.returncode == 1
    assert "build_manifest: spef differs" in result.stdout
    assert "build_manifest: gds differs" in result.stdout
    assert "netlist differs" not in result.stdout
    assert "FAIL 2 row(s) differ" in result.stderr


def test_check_names_the_level(tmp_path):
    manifest = tmp_path / "manifest.txt"
    manifest.write_text(open(os.path.join(GOOD, "manifest.txt")).read().replace("level node", "level top"))
    result = run(*inputs(), "--check", str(manifest))
    assert result.returncode == 1
    assert "build_manifest: header differs" in result.stdout


def test_check_rejects_a_malformed_manifest(tmp_path):
    manifest = tmp_path / "manifest.txt"
    manifest.write_text("# generated by scripts/build_manifest.py for sic_node (level node)\nnetlist 1234 sic_node.v\n")
    result = run(*inputs(), "--check", str(manifest))
    assert result.returncode == 1
    assert "is not 'kind sha256 bytes figure file'" in result.stderr


# Rewrite the committed GDS cases
if __name__ == "__main__":
    for name, data in GDS_CASES.items():
        with open(os.path.join(CASES, name), "wb") as handle:
            handle.write(data)
        print(f"wrote tests/cases/{name} ({len(data)} bytes)")
