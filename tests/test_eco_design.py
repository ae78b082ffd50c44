# ECO design.json generator
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = os.path.join(ROOT, "scripts", "eco_design.py")


def run(source, out):
    return subprocess.run([sys.executable, GENERATOR, "--source", source, "--out", out],
                          cwd=ROOT, capture_output=True, text=True)


# Refuse a design.json whose paths cannot be mapped
def test_bad_design_fails(tmp_path):
    out = tmp_path / "sic_top.json"
    result = run("tests/cases/eco_design_bad", str(out))
    assert result.returncode == 1
    assert "rtl/no_such_block.sv is missing" in result.stderr
    assert "lies outside the project" in result.stderr
    assert not out.exists()


# Point a changed RTL file and the cases into the copy, and keep the rest
def test_changed_file_moves_to_copy(tmp_path):
    source = tmp_path / "src"
    for folder in ("designs", "rtl"):
        shutil.copytree(os.path.join(ROOT, folder), source / folder)
    with open(source / "rtl" / "top_slicer.sv", "a") as handle:
        handle.write("\n")
    out = tmp_path / "sic_top.json"
    result = run(str(source), str(out))
    assert result.returncode == 0, result.stderr
    design = json.loads(out.read_text())
    assert os.path.join(str(source), "rtl", "top_slicer.sv") in design["files"]
    assert "rtl/sic_node.sv" in design["files"]
    assert all("+cases=" not in entry for entry in design["bench"]["plusargs"])
