# The merge of the node's shift-mode scan arcs into its functional view
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "merge_views")
SCRIPT = os.path.join(ROOT, "flow", "node", "merge_views.py")


def merge(tmp_path, shift, pins=("scan_in[*]", "scan_out[*]"), skip=()):
    func = tmp_path / "func.lib"
    shutil.copy(os.path.join(CASE, "func.lib"), func)
    result = subprocess.run([sys.executable, SCRIPT, "--func", str(func), "--shift", os.path.join(CASE, shift),
                             "--pins", *pins, "--skip", *skip], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result, func.read_text()


def test_arcs_are_added(tmp_path):
    result, text = merge(tmp_path, "shift.lib")
    assert result.returncode == 0
    assert "added 2 clk_scan arcs on 2 pins" in result.stdout
    scan_out = text[text.index('pin("scan_out[0]")'):]
    assert scan_out.count('related_pin : "clk_core"') == 1
    assert scan_out.count('related_pin : "clk_scan"') == 1
    assert '"200.0, 210.0"' in scan_out
    assert text.count("{") == text.count("}")


def test_differing_template_fails(tmp_path):
    result, text = merge(tmp_path, "shift_template_differs.lib")
    assert result.returncode != 0
    assert "FAIL template template_1 of scan_out[0] differs" in result.stderr
    assert 'related_pin : "clk_scan"' not in text


def test_missing_pin_fails(tmp_path):
    result, _ = merge(tmp_path, "shift.lib", pins=("scan_en",))
    assert result.returncode != 0
    assert "FAIL no pin" in result.stderr


def test_every_port_but_the_skipped_ones(tmp_path):
    result, text = merge(tmp_path, "shift.lib", pins=("*",), skip=("clk_*",))
    assert result.returncode == 0
    assert "added 2 clk_scan arcs on 2 pins" in result.stdout


def test_port_without_scan_arc_fails(tmp_path):
    result, text = merge(tmp_path, "shift_unclocked_pin.lib", pins=("*",), skip=("clk_*",))
    assert result.returncode != 0
    assert "FAIL no clk_scan arc on data_in" in result.stderr
    assert 'related_pin : "clk_scan"' not in text
