#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist in Icarus."""
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell"
PERIOD = 10000
EXTRA_BITS = 64


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def module_text(files, top):
    for path in files:
        text = re.sub(r"//[^\n]*", "", open(path, errors="replace").read())
        found = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
        if found:
            return found.group(1)
    raise CheckError(f"module {top} not found in {', '.join(files)}")


def ports(body):
    """Port directions and widths of a non-ANSI netlist module."""
    found = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        found[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    if not found or len(found) != len(re.findall(r"^\s*(?:input|output|inout)\b", body, re.M)):
        raise CheckError("a port declaration of the netlist could not be parsed")
    return found


def instances(body):
    """Master of every instance in a netlist module."""
    masters = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in keywords:
            masters[plain(name)] = master
    return masters


def rename_clashes(netlists, work):
    """Copies of the netlists in which no instance has the name of a net.

    Verilog gives nets and instances one name space, so Icarus rejects a netlist in which a
    buffer and its output net share a name. Only the instances are renamed.
    """
    renamed = []
    for path in netlists:
        text = open(path, errors="replace").read()
        nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", text, re.M))
        clashes = [name for name in set(instances(text)) if name in nets]
        if not clashes:
            renamed.append(path)
            continue
        say(f"note: {len(clashes)} instances of {path} share a net's name, renamed *_inst in a copy")
        pattern = "|".join(re.escape(name) for name in sorted(clashes, key=len, reverse=True))
        text = re.sub(rf"^(\s*[A-Za-z_]\w*\s+)({pattern})(\s*\()", r"\1\2_inst\3", text, flags=re.M)
        copy = os.path.join(work, "renamed_" + os.path.basename(path))
        open(copy, "w").write(text)
        renamed.append(copy)
    return renamed


def read_chains(path):
    """Chain elements in order, from the flow's report: chain position instance clock_root."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3]))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return {chain: [element[1:] for element in sorted(elements)] for chain, elements in chains.items()}


def chain_lengths(chains, masters, node_lengths):
    """Flops and lockup latches of each chain; a hardened node adds its own chain's flops."""
    lengths = {}
    for chain, elements in chains.items():
        flops = latches = 0
        for name, root in elements:
            master = masters.get(name)
            if master is None:
                raise CheckError(f"chain {chain}: {name} is not in the netlist")
            if master.startswith("SDFH"):
                flops += 1
            elif master.startswith("DLL"):
                latches += 1
            elif master == "sic_node":
                if node_lengths is None or chain not in node_lengths:
                    raise CheckError(f"chain {chain} passes {name}, and the node has no chain {chain}")
                flops += node_lengths[chain][0]
                latches += node_lengths[chain][1]
            else:
                raise CheckError(f"chain {chain}: {name} is a {master}, not a scan flop or lockup latch")
        lengths[chain] = (flops, latches)
    return lengths


def cell_model_file(work):
    """Kit cell models in every Vt flavour, with a 10 ps clock-to-output on flops and latches.

    The kit ships RVT models only, so the LVT and SLVT names are made from them here. The output
    delay keeps zero-delay clock buffers and gates from racing data through a flop.
    """
    sources = sorted(glob.glob(f"{CELL_MODELS}/asap7sc7p5t_*.v")) + [f"{CELL_MODELS}/empty.v"]
    if len(sources) < 3 or not all(os.path.isfile(path) for path in sources):
        raise CheckError(f"kit cell models not found in {CELL_MODELS}")
    primitives = {}
    modules = {}
    for path in sources:
        text = open(path, errors="replace").read()
        for name, block in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, f"primitive {name}{block}\n")
        for name, block in re.findall(r"^module\s+(\w+)(.*?^endmodule)", text, re.S | re.M):
            if re.match(r"(DFF|SDF|DHL|DLL)", name):
                block = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.01 (\1,", block)
            modules.setdefault(name, f"`celldefine\nmodule {name}{block}\n`endcelldefine\n")
    if not modules or not primitives:
        raise CheckError(f"no cell model could be read from {CELL_MODELS}")
    path = os.path.join(work, "cell_models.v")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the kit's RVT cell models\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.writelines(primitives.values())
        for flavour in ("R", "L", "SL"):
            for text in modules.values():
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    return path


def netlist_from_odb(odb, work):
    if not shutil.which("openroad"):
        raise CheckError("openroad not on PATH")
    path = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {path}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode or not os.path.isfile(path):
        raise CheckError(f"openroad could not write the netlist of {odb}: {result.stderr.strip()[-300:]}")
    return path


def testbench(top, port_list, patterns, cycles, path):
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ps/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in port_list.items():
        kind = "reg" if direction == "input" else "wire"
        value = ""
        if direction == "input":
            value = " = '1" if re.fullmatch(r"rst\w*_n|scan_mode|scan_en", name) else " = '0"
        lines.append(f"  {kind} [{width - 1}:0] {name}{value};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in port_list) + ");")
    for chain, bits in enumerate(patterns):
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN{chain} = {cycles}'h{value:x};")
    lines += [f"  always #{PERIOD // 2} clk_scan = ~clk_scan;",
              "  integer cycle;",
              "  initial begin",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      #1000;",
              "      scan_in = {" + ", ".join(f"PATTERN{chain}[cycle]" for chain in reversed(range(len(patterns))))
              + "};",
              "      #3000;",
              "      $display(\"SO %0d %b\", cycle, scan_out);",
              f"      #{PERIOD - 4000};",
              "    end",
              "    $display(\"SHIFT done\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def diagnose(observed, pattern, start):
    """The lag and polarity at which the output repeats the input, if any."""
    if all(bit == observed[start] for bit in observed[start:]):
        return f"output stuck at {observed[start]}"
    for lag in range(len(observed) - 16):
        for invert in (0, 1):
            if all(observed[cycle] == str(pattern[cycle - lag] ^ invert) for cycle in range(max(lag, start), len(observed))):
                return f"output follows the input after {lag} cycles{', inverted' if invert else ''}"
    return "output does not follow the input at any length"


def run(args):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not on PATH")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "checks", f"{args.top}_scan_shift"))
    os.makedirs(work, exist_ok=True)
    chains_path = args.chains or next(
        (path for path in (os.path.join(ROOT, "build", args.top, "scan_chains.txt"),
                           os.path.join(ROOT, "build", args.top, "reports", "scan_chains.txt")) if os.path.isfile(path)),
        os.path.join(ROOT, "build", args.top, "scan_chains.txt"))
    netlists = list(args.netlist or [])
    if args.odb or not netlists:
        odb = args.odb or os.path.join(ROOT, "build", args.top, "3_place.odb")
        if not os.path.isfile(odb):
            raise CheckError(f"missing {odb}")
        say(f"writing the netlist of {odb}")
        netlists.insert(0, netlist_from_odb(odb, work))
    for path in netlists + [chains_path]:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    say(f"top {args.top}, netlist {' '.join(netlists)}, chains {chains_path}")

    # Read the netlist and the chain list
    body = module_text(netlists, args.top)
    port_list = ports(body)
    masters = instances(body)
    for name in ("clk_scan", "scan_mode", "scan_en", "scan_in", "scan_out"):
        if name not in port_list:
            raise CheckError(f"{args.top} has no port {name}")
    count = port_list["scan_in"][1]
    chains = read_chains(chains_path)
    if sorted(chains) != list(range(count)) or port_list["scan_out"][1] != count:
        raise CheckError(f"{chains_path} lists chains {sorted(chains)}, the netlist has {count} scan_in bits")
    node_lengths = None
    if "sic_node" in masters.values():
        node_chains = args.node_chains or os.path.join(ROOT, "build", "sic_node", "scan_chains.txt")
        if not os.path.isfile(node_chains):
            raise CheckError(f"missing {node_chains}, the node's chain list")
        say(f"node chains {node_chains}")
        node_lengths = chain_lengths(read_chains(node_chains), instances(module_text(netlists, "sic_node")), None)
    lengths = chain_lengths(chains, masters, node_lengths)
    scan_flops = sum(1 for master in masters.values() if master.startswith("SDFH"))
    listed = sum(1 for elements in chains.values() for name, root in elements if masters[name].startswith("SDFH"))
    say(f"{scan_flops} scan flops in the netlist, {listed} in the chain list")
    if scan_flops != listed:
        raise CheckError(f"{scan_flops - listed} scan flops of the netlist are in no chain")

    # Write the testbench
    netlists = rename_clashes(netlists, work)
    cycles = max(flops for flops, latches in lengths.values()) + EXTRA_BITS
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for cycle in range(cycles)] for chain in range(count)]
    bench = os.path.join(work, "scan_shift_tb.sv")
    testbench(args.top, port_list, patterns, cycles, bench)
    models = cell_model_file(work)
    macros = sorted(glob.glob(f"{ROOT}/rtl/macros/*.sv"))

    # Compile and simulate
    say(f"compiling in Icarus, {cycles} shift cycles at {PERIOD / 1000:g} ns")
    image = os.path.join(work, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + netlists + macros
                              + [models], capture_output=True, text=True)
    open(os.path.join(work, "compile.log"), "w").write(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if ": error:" in line]
        raise CheckError(f"iverilog failed ({work}/compile.log): " + " | ".join(errors[:5]))
    say("simulating")
    simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    output = simulated.stdout + simulated.stderr
    open(os.path.join(work, "simulate.log"), "w").write(output)
    if "SHIFT done" not in output:
        raise CheckError(f"simulation did not finish (exit {simulated.returncode}), see {work}/simulate.log")
    samples = {int(cycle): bits for cycle, bits in re.findall(r"^SO (\d+) ([01xzXZ]+)$", output, re.M)}
    if len(samples) != cycles or any(len(bits) != count for bits in samples.values()):
        raise CheckError(f"{len(samples)} of {cycles} output samples could be read")

    # Compare each scan_out with its scan_in, delayed by the chain's flops
    failures = 0
    for chain in range(count):
        flops, latches = lengths[chain]
        invert = flops % 2
        observed = [samples[cycle][count - 1 - chain] for cycle in range(cycles)]
        wrong = [cycle for cycle in range(flops, cycles)
                 if observed[cycle] != str(patterns[chain][cycle - flops] ^ invert)]
        state = f"chain {chain}: {flops} flops, {latches} lockup latches, {'inverting' if invert else 'not inverting'}"
        if wrong:
            failures += 1
            say(f"FAIL {state}, {len(wrong)} of {cycles - flops} bits wrong from cycle {wrong[0]}; "
                + diagnose(observed, patterns[chain], flops))
        else:
            say(f"ok   {state}, {cycles - flops} bits shifted through")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sic_node", help="level, sic_node or sic_top")
    parser.add_argument("--netlist", action="append", help="stitched netlist; repeat for a top and its node")
    parser.add_argument("--odb", help="stitched database to write the netlist from (default build/<top>/3_place.odb)")
    parser.add_argument("--chains", help="chain list (default build/<top>/scan_chains.txt or reports/)")
    parser.add_argument("--node-chains", help="the node's chain list, for a top (default build/sic_node/scan_chains.txt)")
    parser.add_argument("--work", help="folder for the generated testbench and logs")
    args = parser.parse_args()
    try:
        failures = run(args)
    except CheckError as error:
        say(f"error: {error}")
        failures = None
    if failures == 0:
        print(f"scan_shift: PASS {args.top}, every chain shifts", flush=True)
        return 0
    reason = f"{failures} chains broken" if failures else "check could not run"
    print(f"scan_shift: FAIL {args.top}, {reason}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
