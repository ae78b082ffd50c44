# Slot occupancy check in the launch unit
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BROKEN = os.path.join(ROOT, "tests", "cases", "launch_slot_never_busy", "top_launch.sv")


def simulate(unit, folder):
    """Build the launch unit's testbench around one copy of the unit and run it."""
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
             "--Mdir", str(folder), "--top-module", "top_launch_tb", "-o", "bench",
             os.path.join(ROOT, "rtl", "sic_pkg.sv"), unit, os.path.join(ROOT, "tb", "top_launch_tb.sv")]
    print("building", unit)
    result = subprocess.run(build, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr[-3000:]
    print("running", unit)
    result = subprocess.run([str(folder / "bench")], capture_output=True, text=True, cwd=ROOT, timeout=120)
    print(result.stdout[-2000:])
    print(result.stderr[-2000:])
    return result


def test_launch_unit_keeps_slots(tmp_path):
    result = simulate(os.path.join(ROOT, "rtl", "top_launch.sv"), tmp_path / "good")
    assert result.returncode == 0
    assert "Assertion failed" not in result.stdout + result.stderr
    assert "BENCH PASS" in result.stdout


def test_slot_check_fires_on_a_unit_that_never_marks_a_slot_busy(tmp_path):
    result = simulate(BROKEN, tmp_path / "broken")
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert "Assertion failed" in output and "free_a_busy_slot" in output
    assert "BENCH PASS" not in output
