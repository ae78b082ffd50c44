# Mask difference of two GDS files
import csv
import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "mask_diff.py")
CASES = os.path.join(ROOT, "tests", "cases")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
ALLOWED = ["M1", "M2", "M3", "M4", "V1", "V2", "V3"]

# ASAP7 GDS layers of the small chip
ACTIVE, GATE, M1, M1_PIN, V1, M2, V2, M3, M4_LABEL, DIEAREA, STRAY = (
    (11, 0), (7, 0), (19, 0), (19, 251), (21, 0), (20, 0), (25, 0), (30, 0), (40, 2), (235, 0), (31, 0))


def chip(change=None):
    """A top with an inverter placed three times, two vias, M2 and M3 wiring and a port label.

    A change is one of: eco (wiring only), active (the inverter's Active widened), label (the port
    label moved), stray (a shape on a layer that the kit does not name).
    """
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {}
    for key in (ACTIVE, GATE, M1, M1_PIN, V1, M2, M3, M4_LABEL, DIEAREA) + ((V2,) if change == "eco" else ()) \
            + ((STRAY,) if change == "stray" else ()):
        layers[key] = layout.layer(*key)

    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layers[ACTIVE]).insert(db.Box(0, 0, 800 if change == "active" else 760, 400))
    inverter.shapes(layers[GATE]).insert(db.Box(300, 0, 380, 1080))
    inverter.shapes(layers[M1]).insert(db.Box(100, 200, 172, 880))
    inverter.shapes(layers[M1_PIN]).insert(db.Box(100, 200, 172, 880))
    inverter.shapes(layers[M1_PIN]).insert(db.Text("A", db.Trans(136, 540)))
    via = layout.create_cell("VIA_VIA12")
    for key in (M1, V1, M2):
        via.shapes(layers[key]).insert(db.Box(-36, -36, 36, 36))

    top = layout.create_cell("chip")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(1000, 1000)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(3000, 1000), db.Vector(1000, 0), db.Vector(0, 0), 2, 1))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(1136, 1540)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(3136, 1540)))
    top.shapes(layers[DIEAREA]).insert(db.Box(0, 0, 8000, 4000))
    top.shapes(layers[M4_LABEL]).insert(db.Text("clk", db.Trans(0, 2200 if change == "label" else 2000)))
    top.shapes(layers[M3]).insert(db.Box(1100, 1500, 1172, 3000))

    # Wire the vias on M2; the ECO draws the same wire in two pieces, lengthens it and adds a via,
    # an M3 branch and a via of a kind that the base lacks, whose cut alone is new
    if change == "eco":
        top.shapes(layers[M2]).insert(db.Box(1100, 1504, 2000, 1576))
        top.shapes(layers[M2]).insert(db.Box(2000, 1504, 5172, 1576))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(5136, 1540)))
        top.shapes(layers[M3]).insert(db.Box(5100, 1500, 5172, 3500))
        upper = layout.create_cell("VIA_VIA23")
        for key in (M2, V2, M3):
            upper.shapes(layers[key]).insert(db.Box(-36, -36, 36, 36))
        top.insert(db.CellInstArray(upper.cell_index(), db.Trans(1136, 1540)))
    else:
        top.shapes(layers[M2]).insert(db.Box(1100, 1504, 3172, 1576))
    if change == "stray":
        top.shapes(layers[STRAY]).insert(db.Box(0, 0, 2000, 400))
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


# The committed GDS cases are written by this generator (python3 tests/test_mask_diff.py)
def case_files(folder):
    files = {}
    for name, change in (("mask_diff_good/base.gds", None), ("mask_diff_good/eco.gds", "eco"),
                         ("mask_diff_cell/active.gds", "active"), ("mask_diff_cell/label.gds", "label"),
                         ("mask_diff_bad/stray.gds", "stray")):
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        write(chip(change), path)
        files[name] = open(path, "rb").read()
    files["mask_diff_bad/truncated.gds"] = files["mask_diff_good/base.gds"][:300]
    files["mask_diff_bad/not_gds.gds"] = b"chip layout\n"
    for name in ("mask_diff_bad/truncated.gds", "mask_diff_bad/not_gds.gds"):
        with open(os.path.join(folder, name), "wb") as handle:
            handle.write(files[name])
    return files


def run(*args):
    command = [PYTHON, SCRIPT, *[str(arg) for arg in args]]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout[-6000:])
    print(result.stderr[-2000:])
    return result


def case(name):
    return os.path.join(CASES, name)


def table(path):
    lines = open(path).read().splitlines()
    rows = {row["name"]: row for row in csv.DictReader(line for line in lines if not line.startswith("#"))}
    return lines, rows


def test_cases_match_generator(tmp_path):
    for name, data in case_files(str(tmp_path)).items():
        assert open(case(name), "rb").read() == data, f"{name} differs from the generator's"


def test_wiring_change_passes(tmp_path):
    out = tmp_path / "mask.csv"
    result = run(case("mask_diff_good/base.gds"), case("mask_diff_good/eco.gds"), "--top", "chip",
                 "--allowed", *ALLOWED, "--table", out)
    assert result.returncode == 0
    assert "mask_diff: PASS 10 layers, 5 changed (M1 M2 V1 V2 M3), each allowed" in result.stdout
    lines, rows = table(out)
    assert lines[0] == ("# generated by scripts/mask_diff.py from base.gds and eco.gds, top chip,"
                        " allowed to change: M1 M2 M3 M4 V1 V2 V3")
    assert lines[-1].startswith("# mask_diff: PASS")
    assert str(tmp_path) not in "".join(lines) and ROOT not in "".join(lines)

    # The wire drawn in two pieces counts only where it grew: 2000 x 72 dbu of M2 and the new via's
    # 72 x 72 beyond it, at 0.25 nm per dbu
    assert rows["M2"]["changed"] == "yes"
    assert float(rows["M2"]["changed_area_um2"]) == pytest.approx(2000 * 72 * 0.00025 ** 2, abs=1e-4)
    assert rows["M2"]["change_box_um"] == "0.793 0.376 1.293 0.394"
    assert rows["M2"]["base_shapes"] == "3" and rows["M2"]["new_shapes"] == "6"
    assert rows["V2"]["base_shapes"] == "0" and rows["V2"]["changed"] == "yes"
    assert float(rows["V2"]["changed_area_um2"]) == pytest.approx(72 * 72 * 0.00025 ** 2, abs=1e-6)
    assert float(rows["M3"]["changed_area_um2"]) == pytest.approx(72 * 2000 * 0.00025 ** 2, abs=1e-4)
    for name in ("Active", "Gate", "M1.PIN", "M4.LABEL", "DIEAREA"):
        assert rows[name]["changed"] == "no" and rows[name]["verdict"] == "ok"
    assert rows["Active"]["base_shapes"] == "3"
    assert rows["M1.PIN"]["base_shapes"] == "6"


def test_same_file_passes():
    result = run(case("mask_diff_good/base.gds"), case("mask_diff_good/base.gds"), "--top", "chip")
    assert result.returncode == 0
    assert "mask_diff: PASS 9 layers, 0 changed (none), each allowed" in result.stdout


def test_cell_layer_change_fails(tmp_path):
    out = tmp_path / "mask.csv"
    result = run(case("mask_diff_good/base.gds"), case("mask_diff_cell/active.gds"), "--top", "chip",
                 "--allowed", *ALLOWED, "--table", out)
    assert result.returncode == 1
    assert "mask_diff: FAIL 1 layers changed that may not (Active 11/0)" in result.stdout

    # The inverter's wider Active shows at each of its three places
    lines, rows = table(out)
    assert rows["Active"]["verdict"] == "not allowed"
    assert float(rows["Active"]["changed_area_um2"]) == pytest.approx(3 * 40 * 400 * 0.00025 ** 2, abs=1e-5)
    assert rows["Active"]["change_box_um"] == "0.440 0.250 1.200 0.350"
    assert rows["M1"]["changed"] == "no"
    assert lines[-1].startswith("# mask_diff: FAIL")


def test_moved_label_fails_unless_allowed():
    base = case("mask_diff_good/base.gds")
    moved = run(base, case("mask_diff_cell/label.gds"), "--top", "chip", "--allowed", *ALLOWED)
    assert moved.returncode == 1
    assert "mask_diff: FAIL 1 layers changed that may not (M4.LABEL 40/2)" in moved.stdout
    assert "yes (2 texts)" in moved.stdout
    allowed = run(base, case("mask_diff_cell/label.gds"), "--top", "chip", "--allowed", "M4.LABEL")
    assert allowed.returncode == 0


BAD = [
    (["mask_diff_good/base.gds", "mask_diff_bad/stray.gds"], [], "FAIL 1 layers not in the kit's map (31/0)"),
    (["mask_diff_good/base.gds", "mask_diff_bad/truncated.gds"], [], "FAIL cannot compare, cannot read"),
    (["mask_diff_bad/not_gds.gds", "mask_diff_good/base.gds"], [], "FAIL cannot compare, cannot read"),
    (["mask_diff_good/base.gds", "mask_diff_bad/gone.gds"], [], "FAIL cannot compare, no file"),
    (["mask_diff_good/base.gds", "mask_diff_good/eco.gds"], ["--top", "sic_top"], "has no cell sic_top"),
    (["mask_diff_good/base.gds", "mask_diff_good/eco.gds"], ["--allowed", "M2", "metal2"], "no layer metal2 in the kit's map"),
]


@pytest.mark.parametrize("files, options, message", BAD, ids=["stray", "truncated", "not_gds", "missing", "no_top", "bad_name"])
def test_bad_input_fails(files, options, message):
    arguments = [case(name) for name in files] + ["--top", "chip", "--allowed", *ALLOWED] + options
    result = run(*arguments)
    assert result.returncode == 1
    assert message in result.stdout
    assert result.stdout.splitlines()[-1].startswith("mask_diff: FAIL")


def test_missing_layer_map_fails(tmp_path):
    result = run(case("mask_diff_good/base.gds"), case("mask_diff_good/eco.gds"), "--top", "chip", "--kit", tmp_path)
    assert result.returncode == 1
    assert "mask_diff: FAIL cannot compare, cannot read the kit's layer map" in result.stdout


if __name__ == "__main__":
    case_files(CASES)
