# Timing groups of a Liberty view in a fixed order
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "sort_liberty.py")

GROUP = """      timing() {{
        related_pin : "{clock}";
        timing_type : recovery_rising;
        rise_constraint(scalar) {{ values("{value}"); }}
      }}
"""


def view(clocks):
    groups = "".join(GROUP.format(clock=clock, value=value) for clock, value in clocks)
    return f'library(demo) {{\n  cell(demo) {{\n    pin(rst_n) {{\n      direction : input;\n{groups}    }}\n  }}\n}}\n'


def run(path):
    result = subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_two_orders_give_one_file(tmp_path):
    first, second = tmp_path / "first.lib", tmp_path / "second.lib"
    first.write_text(view([("clk_core", "-106.2"), ("clk_fe1", "67.4")]))
    second.write_text(view([("clk_fe1", "67.4"), ("clk_core", "-106.2")]))
    assert run(first).returncode == 0 and run(second).returncode == 0
    assert first.read_text() == second.read_text()
    assert first.read_text().index("clk_core") < first.read_text().index("clk_fe1")


def test_a_view_without_pins_fails(tmp_path):
    path = tmp_path / "empty.lib"
    path.write_text("library(demo) {\n}\n")
    result = run(path)
    assert result.returncode == 1 and "no pin group" in result.stderr


def test_unbalanced_braces_fail(tmp_path):
    path = tmp_path / "cut.lib"
    path.write_text(view([("clk_core", "1.0"), ("clk_fe1", "2.0")])[:-8])
    result = run(path)
    assert result.returncode == 1 and "unbalanced braces" in result.stderr
