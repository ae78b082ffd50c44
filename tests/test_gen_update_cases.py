# Update timing cases against their generator
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "gen_update_cases.py")
CASES = ("update_waiting", "noise_write")


def check(root):
    result = subprocess.run([sys.executable, SCRIPT, "--check", "--root", str(root)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode


def test_committed_cases_match():
    assert check(os.path.join(ROOT, "tests", "cases")) == 0


def test_changed_case_fails(tmp_path):
    for name in CASES:
        shutil.copytree(os.path.join(ROOT, "tests", "cases", name), tmp_path / name)
    soft = tmp_path / "noise_write" / "soft_new.hex"
    lines = soft.read_text().splitlines()
    lines[-1] = "0" * len(lines[-1])
    soft.write_text("\n".join(lines) + "\n")
    assert check(tmp_path) != 0
