# Stage checksums of two builds
import importlib.util
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "stage_checksums.py")
spec = importlib.util.spec_from_file_location("stage_checksums", SCRIPT)
stage_checksums = importlib.util.module_from_spec(spec)
spec.loader.exec_module(stage_checksums)


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def fake_build(folder, tag=""):
    for level, stages in stage_checksums.STAGES.items():
        for stage, files in stages:
            for name in files:
                path = folder / level / name
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(f"{level} {name}\n")
    return folder


def test_identical_builds_pass(tmp_path):
    first = fake_build(tmp_path / "first")
    second = fake_build(tmp_path / "second")
    listed = run("--build", str(first), "--out", str(tmp_path / "first.txt"))
    assert listed.returncode == 0
    compared = run("--build", str(second), "--against", str(tmp_path / "first.txt"))
    assert compared.returncode == 0
    assert "stage_checksums: PASS" in compared.stdout


def test_a_changed_stage_fails_and_is_named(tmp_path):
    first = fake_build(tmp_path / "first")
    second = fake_build(tmp_path / "second")
    run("--build", str(first), "--out", str(tmp_path / "first.txt"))
    (second / "sic_top" / "4_cts.odb").write_text("other\n")
    compared = run("--build", str(second), "--against", str(tmp_path / "first.txt"))
    assert compared.returncode == 1
    assert "sic_top/4_cts.odb differs" in compared.stdout
    assert "first differing stage sic_top tree" in compared.stderr


def test_a_missing_file_fails(tmp_path):
    build = fake_build(tmp_path / "build")
    os.remove(build / "sic_node" / "5_route.spef")
    result = run("--build", str(build))
    assert result.returncode == 1
    assert "missing sic_node/5_route.spef" in result.stdout


def test_a_bad_list_fails(tmp_path):
    build = fake_build(tmp_path / "build")
    (tmp_path / "bad.txt").write_text("sic_node synth synth.v\n")
    result = run("--build", str(build), "--against", str(tmp_path / "bad.txt"))
    assert result.returncode == 1
    assert "is not 'level stage file sha256'" in result.stderr
