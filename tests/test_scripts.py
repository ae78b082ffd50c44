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
    result = subprocess.run(command, capture_output=True, text=True, **{"cwd": ROOT, **options})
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


def synthesise(folder, sources, top):
    """A gate netlist of RTL sources in RVT cells of the slow corner, with no scan flops."""
    libraries = []
    for group in ("SIMPLE", "INVBUF", "AO", "OA"):
        packed = sorted(f for f in os.listdir(f"{PLATFORM}/lib/NLDM")
                        if re.fullmatch(rf"asap7sc7p5t_{group}_RVT_SS_nldm_\d+\.lib\.gz", f))[0]
        unpacked = folder / f"{group}.lib"
        unpacked.write_bytes(gzip.decompress(open(f"{PLATFORM}/lib/NLDM/{packed}", "rb").read()))
        libraries.append(str(unpacked))
    sequential = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    synthesised = folder / f"{top}_synth.v"
    script = "".join(f"read_liberty -lib {lib}\n" for lib in [sequential] + libraries)
    script += (f"read_slang {' '.join(str(source) for source in sources)} --top {top}\n"
               f"synth -top {top} -flatten\n"
               f"dfflibmap -liberty {sequential} -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* "
               "-dont_use SDF* -dont_use DHL* -dont_use DLL* -dont_use ICG*\n"
               "abc " + " ".join(f"-liberty {lib}" for lib in libraries) + " -dont_use *xp*_ASAP7*\n"
               "setundef -zero\n"
               "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L\n"
               "opt_clean -purge\ninsbuf -buf BUFx2_ASAP7_75t_R A Y\nopt_clean -purge\n"
               f"write_verilog -noattr {synthesised}\n")
    (folder / f"{top}_synth.ys").write_text(script)
    assert run(["yosys", "-q", "-s", str(folder / f"{top}_synth.ys")]).returncode == 0
    return synthesised


def as_routed(text):
    """Netlist text as a layout writes it: supply pins on every cell, and tap, fill and decap cells."""
    text = re.sub(r"^(\s*\w+_ASAP7_75t_\w+\s+\S+\s*\()", r"\1.VDD(VDD),\n    .VSS(VSS),\n    ", text, flags=re.M)
    physical = (" TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 (.VDD(VDD),\n    .VSS(VSS));\n"
                " TAPCELL_WITH_FILLER_ASAP7_75t_L TAP_2 ();\n"
                " DECAPx2b_ASAP7_75t_SL FILLER_0_3 ();\n"
                " FILLERxp5_ASAP7_75t_R FILLER_0_4 ();\n")
    text = re.sub(r"^(module [^;]*;)", r"\1\n wire VDD;\n wire VSS;", text, count=1, flags=re.M)
    return re.sub(r"^endmodule", lambda found: physical + "endmodule", text, flags=re.M)


def test_scan_shift_fails_on_broken_chain(tmp_path):
    synthesised = synthesise(tmp_path, [f"{ROOT}/rtl/clock_mux.sv", f"{ROOT}/rtl/clock_gate.sv",
                                        f"{CASES}/scan_shift_broken/scan_demo.sv"], "scan_demo")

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

    # a spare flip-flop on a chain
    first = [line.split()[2] for line in chains.read_text().splitlines() if line.startswith("0 ")][0]
    spare_netlist = tmp_path / "spare.v"
    spare_netlist.write_text(text.replace(first + " ", "spare_i00_sdff "))
    spare_chains = tmp_path / "spare_chains.txt"
    spare_chains.write_text(chains.read_text().replace(f" {first} ", " spare_i00_sdff ").replace(f" {first}\n", " spare_i00_sdff\n"))
    spare = run([sys.executable, script, "--top", "scan_demo", "--chains", str(spare_chains),
                 "--netlist", str(spare_netlist), "--work", str(tmp_path / "spare")])
    assert spare.returncode == 1
    assert "a spare flip-flop is on a chain" in spare.stdout
    assert "FAIL spare flip-flop spare_i00_sdff in use:" in spare.stdout
    assert "on chain 0 at 0, SE not tied low" in spare.stdout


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


def test_reset_xcheck_fails_on_routed_unreset_valid(tmp_path):
    script = os.path.join(ROOT, "scripts", "reset_xcheck.py")
    case = os.path.join(CASES, "reset_xcheck_bad")
    good = tmp_path / "beat_marker_final.v"
    good.write_text(as_routed(synthesise(tmp_path, [os.path.join(case, "beat_marker.sv")], "beat_marker").read_text()))
    passed = run([sys.executable, script, "--top", "beat_marker", "--netlist", str(good),
                  "--work", str(tmp_path / "good")])
    assert passed.returncode == 0
    assert "4 fill, tap and decap cells" in passed.stdout
    assert "reset_xcheck: PASS beat_marker" in passed.stdout
    bad = tmp_path / "beat_marker_noreset_final.v"
    bad.write_text(as_routed(synthesise(tmp_path, [os.path.join(case, "beat_marker_noreset.sv")],
                                        "beat_marker_noreset").read_text()))
    failed = run([sys.executable, script, "--top", "beat_marker_noreset", "--netlist", str(bad),
                  "--work", str(tmp_path / "bad")])
    assert failed.returncode == 1
    assert "FAIL out_valid is X or Z after reset release" in failed.stdout


def test_reset_xcheck_fails_on_unreset_spare_flop(tmp_path):
    script = os.path.join(ROOT, "scripts", "reset_xcheck.py")
    case = os.path.join(CASES, "eco_reset_flag")
    good = tmp_path / "flag_reset.v"
    good.write_text(as_routed(open(os.path.join(case, "flag_reset.v")).read()))
    passed = run([sys.executable, script, "--top", "eco_flag", "--netlist", str(good),
                  "--work", str(tmp_path / "good")])
    assert passed.returncode == 0
    assert "reset_xcheck: 1 spare flip-flops in use in eco_flag (2 spare flip-flops): spare_i00_sdff" in passed.stdout
    assert re.search(r"^reset_xcheck: ok   spare flip-flop spare_i00_sdff in use, QN = [01]$", passed.stdout, re.M)
    assert "reset_xcheck: PASS eco_flag, no control output X or Z after reset, 1 spare flip-flops in use known" \
        in passed.stdout

    # The flop holds its own value with no reset through D, and stays X
    bad = tmp_path / "flag_noreset.v"
    bad.write_text(as_routed(open(os.path.join(case, "flag_noreset.v")).read()))
    failed = run([sys.executable, script, "--top", "eco_flag", "--netlist", str(bad),
                  "--work", str(tmp_path / "bad")])
    assert failed.returncode == 1
    assert "reset_xcheck: ok   out_valid = 0" in failed.stdout
    assert "FAIL spare flip-flop spare_i00_sdff in use is X or Z after reset release" in failed.stdout
    assert "reset_xcheck: FAIL eco_flag, 1 spare flip-flops in use X or Z after reset" in failed.stdout


# Two chains per node, one of two flops and one of one, each ending on a lockup latch
NODE_CHAIN_NETLIST = """module sic_node (clk_scan, scan_en, scan_in, scan_mode, scan_out);
 input clk_scan;
 input scan_en;
 input [1:0] scan_in;
 input scan_mode;
 output [1:0] scan_out;
 wire f0_q;
 wire f1_q;
 wire f2_q;
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(f0_q), .QN(f1_q));
 DLLx1_ASAP7_75t_R lockup0 (.CLK(clk_scan), .D(f1_q), .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(f2_q));
 DLLx1_ASAP7_75t_R lockup1 (.CLK(clk_scan), .D(f2_q), .Q(scan_out[1]));
endmodule
"""
NODE_CHAINS = "0 0 f0 clk\n0 1 f1 clk\n0 2 lockup0 clk\n1 0 f2 clk\n1 1 lockup1 clk\n"


def top_chain_netlist(nodes):
    """A top whose chains pass its own flops and then the nodes in the given order."""
    lines = ["module sic_top (clk_scan, scan_en, scan_in, scan_mode, scan_out);", " input clk_scan;",
             " input scan_en;", " input [1:0] scan_in;", " input scan_mode;", " output [1:0] scan_out;",
             " wire t0_q;", " wire t1_q;", " wire t2_q;"]
    lines += [f" wire [1:0] link{index};" for index in range(len(nodes))]
    lines += [" SDFHx1_ASAP7_75t_R t0 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(t0_q));",
              " SDFHx1_ASAP7_75t_R t1 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(t1_q));",
              " SDFHx1_ASAP7_75t_R t2 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(t1_q), .QN(t2_q));"]
    previous = "{t2_q, t0_q}"
    for index, node in enumerate(nodes):
        lines.append(f" sic_node {node} (.clk_scan(clk_scan), .scan_en(scan_en), .scan_mode(scan_mode), "
                     f".scan_in({previous}), .scan_out(link{index}));")
        previous = f"link{index}"
    lines += [f" assign scan_out = {previous};", "endmodule", ""]
    return "\n".join(lines)


def top_chain_list(nodes):
    """The top's chain list: chain 0 through t0, chain 1 through t1 and t2, each then through the nodes."""
    lines = ["0 0 t0 clk"] + [f"0 {1 + index} {name} sic_node" for index, name in enumerate(nodes)]
    lines += ["1 0 t1 clk", "1 1 t2 clk"] + [f"1 {2 + index} {name} sic_node" for index, name in enumerate(nodes)]
    return "\n".join(lines) + "\n"


def test_scan_shift_fails_on_top_chain_out_of_node_order(tmp_path):
    nodes = ["u_node0", "u_node1", "u_node2", "u_node3"]
    top = tmp_path / "top_final.v"
    top.write_text(as_routed(top_chain_netlist(nodes)))
    node = tmp_path / "node_final.v"
    node.write_text(as_routed(NODE_CHAIN_NETLIST))
    node_chains = tmp_path / "node_chains.txt"
    node_chains.write_text(NODE_CHAINS)
    script = os.path.join(ROOT, "scripts", "scan_shift.py")
    arguments = ["--top", "sic_top", "--netlist", str(top), "--netlist", str(node), "--node-chains", str(node_chains)]

    # chains through the top's own flops, then node0 to node3
    chains = tmp_path / "top_chains.txt"
    chains.write_text(top_chain_list(nodes))
    good = run([sys.executable, script, *arguments, "--chains", str(chains), "--work", str(tmp_path / "good")])
    assert good.returncode == 0
    assert "every chain runs through the top's own elements, then u_node0, u_node1, u_node2, u_node3" in good.stdout
    assert "chain 0: 9 flops, 4 lockup latches, inverting" in good.stdout
    assert "scan_shift: PASS sic_top" in good.stdout

    # a top wired and listed with node1 ahead of node0 on both chains still shifts, and fails the order
    swapped = ["u_node1", "u_node0", "u_node2", "u_node3"]
    top.write_text(as_routed(top_chain_netlist(swapped)))
    chains.write_text(top_chain_list(swapped))
    bad = run([sys.executable, script, *arguments, "--chains", str(chains), "--work", str(tmp_path / "bad")])
    assert bad.returncode == 1
    assert "FAIL chain 0 passes u_node1, u_node0, u_node2, u_node3" in bad.stdout
    assert "scan_shift: FAIL sic_top, 2 chains broken" in bad.stdout

    # a tie-off left on a net named like scan_out[0] drives the port a second time
    tied = top_chain_netlist(nodes).replace(
        " assign scan_out", " TIELOx1_ASAP7_75t_R tie (.L(low));\n"
        " BUFx2_ASAP7_75t_R tie_buffer (.A(low), .Y(scan_out[0]));\n assign scan_out")
    top.write_text(as_routed(tied))
    chains.write_text(top_chain_list(nodes))
    doubled = run([sys.executable, script, *arguments, "--chains", str(chains), "--work", str(tmp_path / "doubled")])
    assert doubled.returncode == 1
    assert "FAIL scan_out[0] has 2 drivers" in doubled.stdout
    assert "scan_shift: FAIL sic_top, 1 chains broken" in doubled.stdout


def with_spare_flops(netlist, name="spare_i00_sdff", enable="spare_i00_tie"):
    """A top netlist with two spare islands' flops: island 00's clocked into use, island 01's tied off."""
    spares = (" wire spare_i00_tie;\n wire spare_i01_tie;\n wire flag;\n"
              " TIELOx1_ASAP7_75t_R spare_i00_tielo (.L(spare_i00_tie));\n"
              f" SDFHx1_ASAP7_75t_R {name} (.CLK(clk_scan), .D(t0_q), .SE({enable}), .SI(spare_i00_tie), .QN(flag));\n"
              " TIELOx1_ASAP7_75t_R spare_i01_tielo (.L(spare_i01_tie));\n"
              " SDFHx1_ASAP7_75t_R spare_i01_sdff (.CLK(spare_i01_tie), .D(spare_i01_tie), .SE(spare_i01_tie),"
              " .SI(spare_i01_tie));\n")
    return netlist.replace(" assign scan_out", spares + " assign scan_out")


def test_scan_shift_reports_spare_flops_in_use(tmp_path):
    nodes = ["u_node0", "u_node1", "u_node2", "u_node3"]
    top = tmp_path / "top_final.v"
    node = tmp_path / "node_final.v"
    node.write_text(as_routed(NODE_CHAIN_NETLIST))
    node_chains = tmp_path / "node_chains.txt"
    node_chains.write_text(NODE_CHAINS)
    chains = tmp_path / "top_chains.txt"
    chains.write_text(top_chain_list(nodes))
    script = os.path.join(ROOT, "scripts", "scan_shift.py")
    arguments = ["--top", "sic_top", "--netlist", str(top), "--netlist", str(node), "--node-chains", str(node_chains),
                 "--chains", str(chains)]

    # island 00's flop clocked and off the chains, its scan enable tied low
    top.write_text(as_routed(with_spare_flops(top_chain_netlist(nodes))))
    good = run([sys.executable, script, *arguments, "--work", str(tmp_path / "good")])
    assert good.returncode == 0
    assert "3 scan flops in the netlist besides 2 spare flip-flops, 3 in the chain list" in good.stdout
    assert "scan_shift: 1 spare flip-flops in use, apart from the chains' flops" in good.stdout
    assert ("ok   spare flip-flop spare_i00_sdff in use: CLK clk_scan D t0_q QN flag SE spare_i00_tie"
            " SI spare_i00_tie; on no chain, SE tied low") in good.stdout
    assert "scan_shift: PASS sic_top, every chain shifts, 1 spare flip-flops in use off the chains" in good.stdout

    # found by its tied scan enable under any name
    top.write_text(as_routed(with_spare_flops(top_chain_netlist(nodes), name="u_flag_reg")))
    renamed = run([sys.executable, script, *arguments, "--work", str(tmp_path / "renamed")])
    assert renamed.returncode == 0
    assert "ok   spare flip-flop u_flag_reg in use" in renamed.stdout

    # its scan enable moved onto scan_en
    top.write_text(as_routed(with_spare_flops(top_chain_netlist(nodes), enable="scan_en")))
    bad = run([sys.executable, script, *arguments, "--work", str(tmp_path / "bad")])
    assert bad.returncode == 1
    assert "FAIL spare flip-flop spare_i00_sdff in use: CLK clk_scan D t0_q QN flag SE scan_en" in bad.stdout
    assert "; SE not tied low" in bad.stdout
    assert len(re.findall(r"^scan_shift: ok   chain", bad.stdout, re.M)) == 2
    assert "scan_shift: FAIL sic_top, 1 spare flip-flops in use wrong" in bad.stdout


def cell_design(name, ports, cells):
    """Verilog and a lumped SPEF of a small netlist.

    Ports are (direction, name); cells are (master, instance, {pin: net}), where pins Y, Q, QN, L and
    d_out drive their nets.
    """
    drivers = {"Y", "Q", "QN", "L", "d_out"}
    nets = {}
    for direction, port in ports:
        nets.setdefault(port, []).append(f"*P {port} {'I' if direction == 'input' else 'O'}")
    for master, instance, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"*I {instance}:{pin} {'O' if pin in drivers else 'I'}")
    lines = [f"module {name} ({', '.join(port for direction, port in ports)});"]
    lines += [f" {direction} {port};" for direction, port in ports]
    lines += [f" wire {net};" for net in nets if net not in dict((port, 1) for direction, port in ports)]
    for master, instance, pins in cells:
        lines.append(f" {master} {instance} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    lines.append("endmodule")
    spef = ["*SPEF \"IEEE 1481-1998\"", f"*DESIGN \"{name}\"", "*DATE \"0\"", "*VENDOR \"test\"", "*PROGRAM \"test\"",
            "*VERSION \"0\"", "*DESIGN_FLOW \"PIN_CAP NONE\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", "", "*PORTS"]
    spef += [f"{port} {'I' if direction == 'input' else 'O'}" for direction, port in ports]
    for net, connections in nets.items():
        spef += ["", f"*D_NET {net} 1.0", "*CONN", *connections, "*CAP", f"1 {connections[0].split()[1]} 1.0", "*END"]
    return "\n".join(lines) + "\n", "\n".join(spef) + "\n"


def write_output(folder, design):
    """A level's results laid out as signoff writes them: layout/final.v and parasitics/CORNER.spef."""
    netlist, spef = design
    (folder / "layout").mkdir(parents=True, exist_ok=True)
    (folder / "parasitics").mkdir(parents=True, exist_ok=True)
    (folder / "layout" / "final.v").write_text(netlist)
    for corner in ("SS", "FF"):
        (folder / "parasitics" / f"{corner}.spef").write_text(spef)
    return folder


def clocked_node(late_buffers):
    """A node of three clk_core flops and a clk_fe flop; u_late sits behind a chain of buffers."""
    cells = [("BUFx2_ASAP7_75t_R", "u_root", {"A": "clk_core", "Y": "c0"})]
    cells += [("BUFx2_ASAP7_75t_R", f"u_delay{index}", {"A": f"c{index}", "Y": f"c{index + 1}"})
              for index in range(late_buffers)]
    cells += [("DFFHQNx1_ASAP7_75t_R", "u_early", {"CLK": "c0", "D": "d_in", "QN": "q0"}),
              ("DFFHQNx1_ASAP7_75t_R", "u_plain", {"CLK": "c0", "D": "q0", "QN": "q1"}),
              ("DFFHQNx1_ASAP7_75t_R", "u_late", {"CLK": f"c{late_buffers}", "D": "q1", "QN": "d_out"}),
              ("DFFHQNx1_ASAP7_75t_R", "u_front", {"CLK": "clk_fe", "D": "d_in", "QN": "front_q"}),
              ("BUFx2_ASAP7_75t_R", "u_front_out", {"A": "front_q", "Y": "front_out"})]
    ports = [("input", "clk_core"), ("input", "clk_fe"), ("input", "d_in"), ("output", "d_out"),
             ("output", "front_out")]
    return cell_design("sic_node", ports, cells)


CLOCK_SDC = """create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_fe -period 2034.5 [get_ports clk_fe]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""


def sta_script(script, environment):
    return run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", os.path.join(ROOT, "scripts", script)],
               env={**os.environ, **environment})


def test_clock_tree_fails_on_skew_and_empty_group(tmp_path):
    (tmp_path / "constraints").mkdir()
    (tmp_path / "constraints" / "sic_node.func.sdc").write_text(CLOCK_SDC)
    groups = tmp_path / "clock_groups.txt"
    groups.write_text("# offset groups\nearly_flop  early  node  u_early/CLK\n")
    settings = {"CONSTRAINTS": str(tmp_path / "constraints"), "CLOCK_GROUPS": str(groups)}

    # balanced, at both corners
    balanced = write_output(tmp_path / "balanced", clocked_node(0))
    good = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(balanced), "CORNER": ""})
    assert good.returncode == 0
    assert "clock_tree: PASS sic_node at SS" in good.stdout
    assert "clock_tree: PASS sic_node at FF" in good.stdout
    assert "clock_tree: PASS sic_node, SS and FF" in good.stdout

    # u_late twelve buffers behind the others, and a group that matches nothing
    groups.write_text("early_flop  early  node  u_early/CLK\nlost  late  node  u_nothing*/CLK\n")
    skewed = write_output(tmp_path / "skewed", clocked_node(12))
    bad = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(skewed), "CORNER": "SS"})
    assert bad.returncode == 1
    verdict = [line for line in bad.stdout.splitlines() if line.startswith("clock_tree: FAIL")][-1]
    assert "clk_core skew" in verdict
    assert "group lost is empty" in verdict


def spare_node(spare_clock, late_buffers=0):
    """A node of two clk_core leaves, u_early_a and u_early_b on one, u_plain and u_late on the other.

    Island 00's flop is clocked from spare_clock, behind late_buffers more buffers; island 01's stays tied.
    """
    cells = [("BUFx2_ASAP7_75t_R", "u_root", {"A": "clk_core", "Y": "c0"}),
             ("BUFx2_ASAP7_75t_R", "u_leaf_a", {"A": "c0", "Y": "leaf_a"}),
             ("BUFx2_ASAP7_75t_R", "u_leaf_b", {"A": "c0", "Y": "leaf_b"}),
             ("DFFHQNx1_ASAP7_75t_R", "u_early_a", {"CLK": "leaf_a", "D": "d_in", "QN": "q0"}),
             ("DFFHQNx1_ASAP7_75t_R", "u_early_b", {"CLK": "leaf_a", "D": "q0", "QN": "q1"}),
             ("DFFHQNx1_ASAP7_75t_R", "u_plain", {"CLK": "leaf_b", "D": "q1", "QN": "q2"}),
             ("DFFHQNx1_ASAP7_75t_R", "u_late", {"CLK": "leaf_b", "D": "q2", "QN": "d_out"}),
             ("DFFHQNx1_ASAP7_75t_R", "u_front", {"CLK": "clk_fe", "D": "d_in", "QN": "front_q"}),
             ("BUFx2_ASAP7_75t_R", "u_front_out", {"A": "front_q", "Y": "front_out"})]
    cells += [("BUFx2_ASAP7_75t_R", f"u_spare_delay{index}",
               {"A": spare_clock if index == 0 else f"s{index}", "Y": f"s{index + 1}"})
              for index in range(late_buffers)]
    cells += [("TIELOx1_ASAP7_75t_R", "spare_i00_tielo", {"L": "spare_i00_tie"}),
              ("SDFHx1_ASAP7_75t_R", "spare_i00_sdff",
               {"CLK": f"s{late_buffers}" if late_buffers else spare_clock, "D": "q1", "SE": "spare_i00_tie",
                "SI": "spare_i00_tie", "QN": "flag"}),
              ("BUFx2_ASAP7_75t_R", "u_flag_out", {"A": "flag", "Y": "flag_out"}),
              ("TIELOx1_ASAP7_75t_R", "spare_i01_tielo", {"L": "spare_i01_tie"}),
              ("SDFHx1_ASAP7_75t_R", "spare_i01_sdff", {"CLK": "spare_i01_tie", "D": "spare_i01_tie",
                                                        "SE": "spare_i01_tie", "SI": "spare_i01_tie"})]
    ports = [("input", "clk_core"), ("input", "clk_fe"), ("input", "d_in"), ("output", "d_out"),
             ("output", "front_out"), ("output", "flag_out")]
    return cell_design("sic_node", ports, cells)


def test_clock_tree_places_spare_flop_by_its_clock(tmp_path):
    (tmp_path / "constraints").mkdir()
    (tmp_path / "constraints" / "sic_node.func.sdc").write_text(CLOCK_SDC)
    groups = tmp_path / "clock_groups.txt"
    groups.write_text("early_leaf  early  node  u_early_*/CLK\n")
    settings = {"CONSTRAINTS": str(tmp_path / "constraints"), "CLOCK_GROUPS": str(groups), "CORNER": "SS"}

    # the spare flop on u_early_a's leaf joins its group, though no pattern names it
    beside = write_output(tmp_path / "beside", spare_node("leaf_a"))
    good = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(beside)})
    assert good.returncode == 0
    assert "clock_tree: 1 of 2 spare flip-flops in use" in good.stdout
    assert re.search(r"clock_tree:   spare flip-flop spare_i00_sdff in use: spare_i00_sdff/CLK at [\d.]+ ps, "
                     r"2 registers under leaf_a, most of u_early_[ab], on its leaf; group early_leaf", good.stdout)
    assert re.search(r"clock_tree: clk_core insertion\s+5 ", good.stdout)
    assert re.search(r"clock_tree: group early_leaf \(early\)\s+3 ", good.stdout)

    # twelve buffers behind u_plain's leaf, it climbs there, stays out of the group and spoils the skew
    late = write_output(tmp_path / "late", spare_node("leaf_b", late_buffers=12))
    skewed = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(late)})
    assert skewed.returncode == 1
    assert "2 registers under leaf_b, most of u_" in skewed.stdout
    assert ", 12 levels up; not offset" in skewed.stdout
    assert re.search(r"clock_tree: clk_core skew, not offset\s+3 ", skewed.stdout)
    verdict = [line for line in skewed.stdout.splitlines() if line.startswith("clock_tree: FAIL")][-1]
    assert "clk_core skew" in verdict

    # clocked by clk_fe, it is no clk_core sink
    front = write_output(tmp_path / "front", spare_node("clk_fe"))
    bad = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(front)})
    assert bad.returncode == 1
    assert "FAIL spare flip-flop spare_i00_sdff is in use, and spare_i00_sdff/CLK has no clk_core arrival" in bad.stdout
    verdict = [line for line in bad.stdout.splitlines() if line.startswith("clock_tree: FAIL")][-1]
    assert "spare flip-flop spare_i00_sdff not on clk_core" in verdict


def test_clock_tree_fails_on_missing_and_unreadable_inputs(tmp_path):
    (tmp_path / "constraints").mkdir()
    (tmp_path / "constraints" / "sic_node.func.sdc").write_text(CLOCK_SDC)
    settings = {"CONSTRAINTS": str(tmp_path / "constraints"), "CORNER": "SS"}
    (tmp_path / "empty").mkdir()
    missing = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(tmp_path / "empty")})
    assert missing.returncode == 1
    assert "clock_tree: FAIL missing" in missing.stdout
    broken = write_output(tmp_path / "broken", clocked_node(0))
    (broken / "parasitics" / "SS.spef").write_text("*SPEF\nnot a parasitics file\n")
    unreadable = sta_script("clock_tree.tcl", {**settings, "NODE_OUT": str(broken)})
    assert unreadable.returncode == 1
    assert "clock_tree: FAIL unreadable SPEF" in unreadable.stdout


def flat_levels(folder, hops, scan_enable=False):
    """A top whose own flop reaches a node's flop through hops buffers, and a node flop back to the top.

    With scan_enable, the top also has a scan_en port, which drives one buffer.
    """
    node_cells = [("DFFHQNx1_ASAP7_75t_R", "u_capture", {"CLK": "clk_core", "D": "d_in", "QN": "n1"}),
                  ("DFFHQNx1_ASAP7_75t_R", "u_launch", {"CLK": "clk_core", "D": "n1", "QN": "d_out"})]
    node = cell_design("sic_node", [("input", "clk_core"), ("input", "d_in"), ("output", "d_out")], node_cells)
    top_cells = [("DFFHQNx1_ASAP7_75t_R", "u_top_in", {"CLK": "clk_core", "D": "d_in", "QN": "a0"})]
    top_cells += [("BUFx2_ASAP7_75t_R", f"u_hop{index}", {"A": f"a{index}", "Y": f"a{index + 1}"})
                  for index in range(hops)]
    top_cells += [("sic_node", "u_node0", {"clk_core": "clk_core", "d_in": f"a{hops}", "d_out": "b0"}),
                  ("DFFHQNx1_ASAP7_75t_R", "u_top_out", {"CLK": "clk_core", "D": "b0", "QN": "d_out"})]
    top_ports = [("input", "clk_core"), ("input", "d_in"), ("output", "d_out")]
    if scan_enable:
        top_ports.append(("input", "scan_en"))
        top_cells.append(("BUFx2_ASAP7_75t_R", "u_scan_enable", {"A": "scan_en", "Y": "scan_enable_buffered"}))
    top = cell_design("sic_top", top_ports, top_cells)
    return write_output(folder / "node", node), write_output(folder / "top", top)


FLAT_SDC = """create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports d_in]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""


def test_flat_timing_fails_on_setup_across_levels(tmp_path):
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    (constraints / "sic_top.func.sdc").write_text(FLAT_SDC + "set_output_delay 0 -clock clk_core [get_ports d_out]\n")
    settings = {"CONSTRAINTS": str(constraints), "MODE": "func", "CORNER": "SS", "REPORTS": str(tmp_path / "reports")}
    node, top = flat_levels(tmp_path / "short", 2)
    good = sta_script("flat_timing.tcl", {**settings, "NODE_OUT": str(node), "TOP_OUT": str(top)})
    assert good.returncode == 0
    assert "flat_timing: PASS func at SS" in good.stdout
    node, top = flat_levels(tmp_path / "long", 80)
    bad = sta_script("flat_timing.tcl", {**settings, "NODE_OUT": str(node), "TOP_OUT": str(top)})
    assert bad.returncode == 1
    assert "worst u_node0/u_capture/D" in bad.stdout
    assert "flat_timing: FAIL func at SS: setup WNS -" in bad.stdout


def test_flat_timing_fails_when_shift_holds_scan_en(tmp_path):
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    shift = FLAT_SDC + "set_output_delay 0 -clock clk_core [get_ports d_out]\n"
    shift += "set_input_delay 0 -clock clk_core [get_ports scan_en]\n"
    shift += "set_input_delay -min 40 -clock clk_core [get_ports d_in]\n"
    settings = {"CONSTRAINTS": str(constraints), "MODE": "shift", "CORNER": "FF", "REPORTS": str(tmp_path / "reports")}
    node, top = flat_levels(tmp_path, 2, scan_enable=True)
    (constraints / "sic_top.shift.sdc").write_text(shift)
    good = sta_script("flat_timing.tcl", {**settings, "NODE_OUT": str(node), "TOP_OUT": str(top)})
    assert good.returncode == 0
    assert "scan_en is free in shift" in good.stdout
    assert "flat_timing: PASS shift at FF" in good.stdout
    (constraints / "sic_top.shift.sdc").write_text(shift + "set_case_analysis 1 [get_ports scan_en]\n")
    bad = sta_script("flat_timing.tcl", {**settings, "NODE_OUT": str(node), "TOP_OUT": str(top)})
    assert bad.returncode == 1
    assert "holds scan_en" in bad.stdout


def test_flat_timing_fails_on_unconstrained_endpoint(tmp_path):
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    (constraints / "sic_top.func.sdc").write_text(FLAT_SDC)
    node, top = flat_levels(tmp_path, 2)
    unset = sta_script("flat_timing.tcl", {"NODE_OUT": "", "TOP_OUT": ""})
    assert unset.returncode == 1
    assert "flat_timing: FAIL set NODE_OUT and TOP_OUT" in unset.stdout
    bad = sta_script("flat_timing.tcl", {"CONSTRAINTS": str(constraints), "MODE": "func", "CORNER": "SS",
                                         "REPORTS": str(tmp_path / "reports"),
                                         "NODE_OUT": str(node), "TOP_OUT": str(top)})
    assert bad.returncode == 1
    assert "unconstrained d_out" in bad.stdout
    assert "1 unconstrained endpoints" in bad.stdout


def test_own_checks_fails_when_results_are_missing(tmp_path):
    (tmp_path / "empty").mkdir()
    environment = {**os.environ, "NODE_OUT": str(tmp_path / "empty"), "LOGS": str(tmp_path / "logs"),
                   "NODE_CHAINS": str(tmp_path / "empty" / "scan_chains.txt")}
    result = run(["bash", os.path.join(ROOT, "scripts", "own_checks.sh"), "node"], env=environment)
    assert result.returncode == 1
    rows = [line for line in result.stdout.splitlines()
            if re.match(r"own_checks: node\s+\w+\s+(PASS|FAIL|ERROR)\s+\d+\s", line)]
    assert len(rows) == 8
    assert not [row for row in rows if " PASS " in row]
    assert "own_checks: FAIL 8 of 8 checks failed or could not run" in result.stdout
    usage = run(["bash", os.path.join(ROOT, "scripts", "own_checks.sh"), "everything"])
    assert usage.returncode == 2



def test_own_checks_eco_reads_the_eco_results(tmp_path):
    (tmp_path / "eco").mkdir()
    (tmp_path / "node" / "layout").mkdir(parents=True)
    (tmp_path / "node" / "layout" / "final.v").write_text("module sic_node ();\nendmodule\n")
    logs = tmp_path / "logs"
    environment = {**os.environ, "ECO_OUT": str(tmp_path / "eco"), "NODE_OUT": str(tmp_path / "node"),
                   "TOP_OUT": str(tmp_path / "released"), "LOGS": str(logs),
                   "TOP_CHAINS": str(tmp_path / "top_chains.txt"), "NODE_CHAINS": str(tmp_path / "node_chains.txt")}
    result = run(["bash", os.path.join(ROOT, "scripts", "own_checks.sh"), "eco"], env=environment)
    assert result.returncode == 1
    rows = [line for line in result.stdout.splitlines()
            if re.match(r"own_checks: eco\s+\w+\s+(PASS|FAIL|ERROR)\s+\d+\s", line)]
    assert [row.split()[2] for row in rows] == ["reset_xcheck", "scan_shift", "vt_share", "hold_buffers", "check_place",
                                                "check_floorplan", "spares", "clock_tree", "flat_timing"]
    assert not [row for row in rows if " PASS " in row]
    assert "own_checks: FAIL 9 of 9 checks failed or could not run" in result.stdout

    # Each check looked for the ECO's results, never the released top's
    eco = tmp_path / "eco"
    assert f"vt_share: FAIL missing {eco}/layout/final.odb" in (logs / "eco_vt_share.log").read_text()
    assert f"check_place: FAIL no database {eco}/layout/final.odb" in (logs / "eco_check_place.log").read_text()
    spares = (logs / "eco_spares.log").read_text()
    assert "at most 50 um, used spares allowed" in spares
    assert f"spare_check: FAIL cannot check, no DEF {eco}/layout/final.def" in spares
    assert f"missing {eco}/layout/final.v" in (logs / "eco_scan_shift.log").read_text()
    assert f"missing source: {eco}/layout/final.v" in (logs / "eco_reset_xcheck.log").read_text()
    assert f"clock_tree: FAIL missing {eco}/layout/final.v" in (logs / "eco_clock_tree.log").read_text()
    assert f"flat_timing: FAIL missing {eco}/layout/final.v" in (logs / "eco_flat_timing.log").read_text()
    assert os.readlink(logs / "eco_floorplan" / "final.def") == f"{eco}/layout/final.def"
    for name in ("reset_xcheck", "scan_shift", "vt_share", "hold_buffers", "check_place", "check_floorplan",
                 "spares", "clock_tree", "flat_timing"):
        assert str(tmp_path / "released") not in (logs / f"eco_{name}.log").read_text()
