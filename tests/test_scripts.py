# Project checks on bad inputs
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = f"{FLOW_HOME}/platforms/asap7"
CASES = os.path.join(ROOT, "tests", "cases")
LEFS = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + [
    f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]


def run(command, **options):
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, **options)
    print(result.stdout[-4000:])
    print(result.stderr[-2000:])
    return result


def openroad(script_path, text, environment=None):
    with open(script_path, "w") as handle:
        handle.write(text)
    return run(["openroad", "-no_init", "-exit", script_path], env={**os.environ, **(environment or {})})


def tiny_odb(folder, name, cells):
    """A linked block of a chain of cells, each (master, instance), written as an odb."""
    lines = [f"module {name} (a, y);", " input a;", " output y;"]
    lines += [f" wire n{index};" for index in range(1, len(cells))]
    for index, (master, instance) in enumerate(cells):
        source = "a" if index == 0 else f"n{index}"
        target = "y" if index == len(cells) - 1 else f"n{index + 1}"
        lines.append(f" {master} {instance} (.A({source}), .Y({target}));")
    lines.append("endmodule")
    netlist = os.path.join(folder, f"{name}.v")
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    odb = os.path.join(folder, f"{name}.odb")
    script = "".join(f"read_lef {lef}\n" for lef in LEFS)
    script += f"read_verilog {netlist}\nlink_design {name}\nwrite_db {odb}\n"
    result = openroad(os.path.join(folder, f"{name}.tcl"), script)
    assert result.returncode == 0 and os.path.isfile(odb)
    return odb


def test_reset_xcheck_fails_on_unreset_valid(tmp_path):
    case = os.path.join(CASES, "reset_xcheck_bad")
    script = os.path.join(ROOT, "scripts", "reset_xcheck.py")
    bad = run([sys.executable, script, "--top", "beat_marker_noreset",
               "--rtl", os.path.join(case, "beat_marker_noreset.sv"), "--work", str(tmp_path / "bad")])
    assert bad.returncode == 1
    assert "FAIL out_valid is X or Z after reset release" in bad.stdout
    assert "reset_xcheck: FAIL beat_marker_noreset" in bad.stdout
    good = run([sys.executable, script, "--top", "beat_marker",
                "--rtl", os.path.join(case, "beat_marker.sv"), "--work", str(tmp_path / "good")])
    assert good.returncode == 0
    assert "reset_xcheck: PASS beat_marker" in good.stdout


def test_scan_shift_fails_on_broken_chain(tmp_path):
    # synthesise the small block
    libraries = []
    for group in ("SIMPLE", "INVBUF", "AO", "OA"):
        packed = sorted(f for f in os.listdir(f"{PLATFORM}/lib/NLDM")
                        if re.fullmatch(rf"asap7sc7p5t_{group}_RVT_SS_nldm_\d+\.lib\.gz", f))[0]
        unpacked = tmp_path / f"{group}.lib"
        unpacked.write_bytes(gzip.decompress(open(f"{PLATFORM}/lib/NLDM/{packed}", "rb").read()))
        libraries.append(str(unpacked))
    sequential = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    synthesised = tmp_path / "synth.v"
    script = "".join(f"read_liberty -lib {lib}\n" for lib in [sequential] + libraries)
    script += (f"read_slang {ROOT}/rtl/clock_mux.sv {ROOT}/rtl/clock_gate.sv "
               f"{CASES}/scan_shift_broken/scan_demo.sv --top scan_demo\n"
               "synth -top scan_demo -flatten\n"
               f"dfflibmap -liberty {sequential} -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* "
               "-dont_use SDF* -dont_use DHL* -dont_use DLL* -dont_use ICG*\n"
               "abc " + " ".join(f"-liberty {lib}" for lib in libraries) + " -dont_use *xp*_ASAP7*\n"
               "setundef -zero\n"
               "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L\n"
               "opt_clean -purge\ninsbuf -buf BUFx2_ASAP7_75t_R A Y\nopt_clean -purge\n"
               f"write_verilog -noattr {synthesised}\n")
    (tmp_path / "synth.ys").write_text(script)
    assert run(["yosys", "-q", "-s", str(tmp_path / "synth.ys")]).returncode == 0

    # swap and stitch with the node flow's own scan procedures, on a grid placement
    stitched = tmp_path / "stitched.v"
    chains = tmp_path / "scan_chains.txt"
    script = "".join(f"read_lef {lef}\n" for lef in LEFS[:2])
    script += f"""read_verilog {synthesised}
link_design scan_demo
initialize_floorplan -die_area {{0 0 20 20}} -core_area {{1 1 19 19}} -site asap7sc7p5t
source {ROOT}/flow/node/scan.tcl
scan_swap
set index 0
foreach inst [[ord::get_db_block] getInsts] {{
  $inst setLocation [expr {{4000 + ($index % 12) * 6000}}] [expr {{4000 + ($index / 12) * 4320}}]
  $inst setPlacementStatus PLACED
  incr index
}}
scan_stitch 8 {chains}
write_verilog {stitched}
"""
    assert openroad(str(tmp_path / "stitch.tcl"), script).returncode == 0

    # the intact netlist shifts
    script = os.path.join(ROOT, "scripts", "scan_shift.py")
    arguments = ["--top", "scan_demo", "--chains", str(chains)]
    good = run([sys.executable, script, *arguments, "--netlist", str(stitched), "--work", str(tmp_path / "good")])
    assert good.returncode == 0
    assert "scan_shift: PASS scan_demo" in good.stdout

    # cut chain 3 at its second flop
    second = [line.split()[2] for line in chains.read_text().splitlines() if line.startswith("3 ")][1]
    text = stitched.read_text()
    broken_text = re.sub(rf"(\b{re.escape(second)} \(.*?\.SI\()[^)]*\)", r"\g<1>1'b0)", text, count=1, flags=re.S)
    assert broken_text != text
    broken = tmp_path / "broken.v"
    broken.write_text(broken_text)
    bad = run([sys.executable, script, *arguments, "--netlist", str(broken), "--work", str(tmp_path / "bad")])
    assert bad.returncode == 1
    assert "FAIL chain 3:" in bad.stdout
    assert len(re.findall(r"^scan_shift: ok   chain", bad.stdout, re.M)) == 7
    assert "scan_shift: FAIL scan_demo, 1 chains broken" in bad.stdout


def test_vt_share_fails_on_slvt_heavy_block(tmp_path):
    script = os.path.join(ROOT, "scripts", "vt_share.tcl")
    heavy = tiny_odb(str(tmp_path), "slvt_heavy", [("INVx1_ASAP7_75t_SL", f"u{i}") for i in range(4)]
                     + [("INVx1_ASAP7_75t_R", "u4")])
    bad = openroad(str(tmp_path / "bad.tcl"), f"source {script}\n", {"ODB": heavy})
    assert bad.returncode == 1
    assert "vt_share: FAIL SLVT share 80.00% of 5 cells" in bad.stdout
    light = tiny_odb(str(tmp_path), "slvt_light", [("INVx1_ASAP7_75t_SL", "u0")]
                     + [("INVx1_ASAP7_75t_L", f"u{i}") for i in range(1, 5)])
    good = openroad(str(tmp_path / "good.tcl"), f"source {script}\n", {"ODB": light})
    assert good.returncode == 0
    assert "vt_share: PASS SLVT share 20.00% of 5 cells" in good.stdout
    missing = openroad(str(tmp_path / "missing.tcl"), f"source {script}\n", {"ODB": str(tmp_path / "none.odb")})
    assert missing.returncode == 1
    assert "vt_share: FAIL missing" in missing.stdout


def test_hold_buffers_fails_on_hold_heavy_block(tmp_path):
    script = os.path.join(ROOT, "scripts", "hold_buffers.tcl")
    logic = [("INVx1_ASAP7_75t_R", f"u{i}") for i in range(8)]
    heavy = tiny_odb(str(tmp_path), "hold_heavy", logic + [("BUFx2_ASAP7_75t_R", "hold1"),
                                                           ("HB1xp67_ASAP7_75t_R", "u_delay")])
    bad = openroad(str(tmp_path / "bad.tcl"), f"source {script}\n", {"ODB": heavy})
    assert bad.returncode == 1
    assert "hold_buffers: 1 hold* buffers, 1 HB* delay cells" in bad.stdout
    assert "hold_buffers: FAIL" in bad.stdout
    light = tiny_odb(str(tmp_path), "hold_light", logic + [("INVx1_ASAP7_75t_R", f"v{i}") for i in range(40)]
                     + [("BUFx2_ASAP7_75t_R", "hold1")])
    good = openroad(str(tmp_path / "good.tcl"), f"source {script}\n", {"ODB": light})
    assert good.returncode == 0
    assert "hold_buffers: PASS" in good.stdout
