#!/usr/bin/env python3
"""Front-end reset against the sample FIFO in the node's gate netlist.

Limits: the delays are one corner (TT) from OpenSTA without wire parasitics, on the synthesized
netlist with an ideal clock network. Icarus evaluates no timing check, so a flop whose setup or
hold is violated takes the new or the old value cleanly and never goes X or metastable. A PASS
therefore says that no offset gives a wrong result from the path delays alone. It says nothing
of a routed netlist, other corners or of metastability.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

from gate_netlist import CheckError, cell_model_file, prepare

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
BENCH = os.path.join(ROOT, "tb", "ingest_reset_gate_tb.sv")
RING_MASTER = os.path.join(ROOT, "tb", "ring_master.sv")
TOP = "sic_node"
CLOCK_PORTS = ("clk_core", "clk_fe", "clk_ring", "clk_scan")
MACROS = ("fakeram_", "fakeregfile_")
SAMPLE_BITS = 128
OUTCOMES = ("OK-kept", "OK-dropped", "BAD-mixed", "BAD-misframe", "BAD-unflagged", "BAD-other")
TRIAL_LINE = re.compile(r"^TRIAL offset=(-?\d+) fe_lead=(-?[\d.]+) outcome=(\S+) status=([0-9a-fA-F]{4}) "
                        r"target=(\d+) heads=(\S*)(.*)$")


def say(text):
    print(f"ingest_reset_gatesim: {text}", flush=True)


# ---------------------------------------------------------------- delays

def sdf_script(netlist, sdf, set_clear):
    lines = [f"set lib_dir {LIB_DIR}",
             "foreach vt {LVT RVT SLVT} {",
             "  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \\",
             "    OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {",
             "    read_liberty $lib_dir/asap7sc7p5t_$file",
             "  }",
             "}",
             "read_liberty $lib_dir/fakeram_256x128.lib",
             "read_liberty $lib_dir/fakeregfile_64x64.lib",
             f"read_verilog {netlist}",
             f"link_design {TOP}",
             "",
             "# Keep the clocks ideal, so that the flops see a clock slew and not the unbuffered trees'",
             "create_clock -name clk_core -period 888.9 [get_ports clk_core]",
             "create_clock -name clk_fe -period 2034.5 [get_ports clk_fe]",
             "create_clock -name clk_ring -period 10000 [get_ports clk_ring]",
             "set_clock_transition 20 [all_clocks]",
             "set_case_analysis 0 [get_ports scan_mode]",
             "",
             "# Give the inputs a slew and no driver, whose delay write_sdf would put on the port nets",
             "set_input_transition 20 [all_inputs]",
             "set_load 10 [all_outputs]",
             f"write_sdf -no_timestamp -no_version -include_typ {sdf}",
             "",
             "# List the reset-to-output arcs, which write_sdf gives as zero",
             f"set handle [open {set_clear} w]",
             "close $handle",
             "foreach cell [get_cells -filter {ref_name =~ DFFASRHQN*}] {",
             "  set name [get_full_name $cell]",
             f"  set handle [open {set_clear} a]",
             "  puts $handle \"INSTANCE $name\"",
             "  close $handle",
             f"  report_dcalc -from $name/RESETN -to $name/QN >> {set_clear}",
             "}",
             "puts \"sdf written\""]
    return "\n".join(lines) + "\n"


def write_sdf(netlist, work):
    if not shutil.which("sta"):
        raise CheckError("sta not on PATH")
    sdf = os.path.join(work, "raw.sdf")
    set_clear = os.path.join(work, "set_clear.txt")
    script = os.path.join(work, "write_sdf.tcl")
    with open(script, "w") as handle:
        handle.write(sdf_script(os.path.abspath(netlist), sdf, set_clear))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    with open(os.path.join(work, "write_sdf.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or "sdf written" not in result.stdout or not os.path.isfile(sdf):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
        raise CheckError(f"sta could not write the SDF ({work}/write_sdf.log): {' | '.join(errors[:3])}")
    return sdf, set_clear


def set_clear_delays(path):
    """Largest RESETN fall to QN rise delay of each asynchronously cleared flop, in ps."""
    delays = {}
    name = None
    for line in open(path):
        if line.startswith("INSTANCE "):
            name = line.split(None, 1)[1].strip()
            delays[name] = None
        elif line.startswith("Delay =") and name is not None:
            value = float(line.split("=")[1])
            delays[name] = value if delays[name] is None else max(delays[name], value)
    missing = [name for name, value in delays.items() if value is None]
    if missing:
        raise CheckError(f"report_dcalc gave no RESETN to QN delay for {', '.join(missing[:3])}")
    return delays


def plain(name):
    return name.replace("\\", "").strip()


def netlist_connections(text):
    """Master and pin-to-net map of every instance."""
    cells = {}
    declaration = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in declaration.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        cells[plain(name)] = (master, pins)
    return cells


def clock_cells(cells):
    """Instances that pass a clock on: the clock muxes, any buffer in a clock path and every ICG."""
    sinks = ("DFF", "SDF", "DHL", "DLL") + MACROS
    outputs = ("Y", "GCLK")
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append(name)
    clock_nets = list(CLOCK_PORTS)
    found = set()
    while clock_nets:
        net = clock_nets.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            if name in found or master.startswith(sinks):
                continue
            found.add(name)
            clock_nets += [pins[pin] for pin in outputs if pin in pins]
    return found


def sdf_values(text):
    """Rise and fall typical values of an IOPATH, None where the SDF leaves one out."""
    values = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        parts = triple.split(":")
        if triple.strip() == "":
            values.append(None)
        elif len(parts) == 3:
            values.append(float(parts[1]))
        elif len(parts) == 1:
            values.append(float(parts[0]))
        else:
            raise CheckError(f"unexpected SDF delay value ({triple})")
    if len(values) == 1:
        values = values * 2
    if len(values) != 2:
        raise CheckError(f"IOPATH with {len(values)} delay values, only rise and fall are handled")
    return values


def clean_sdf(raw, set_clear, netlist_text, names, out):
    """SDF that Icarus reads: unconditional IOPATHs only, clock network ideal, no interconnect.

    Icarus rejects the conditions OpenSTA writes, so each arc takes its unconditional value and,
    where that is missing, the largest of its conditional ones. The reset synchronisers' RESETN
    arcs take the report_dcalc values, and their SETN arcs, tied high, are left out because
    Icarus matches none of them. Every interconnect must be zero, since no wire is annotated.
    """
    text = open(raw).read()
    header = re.search(r"\(TIMESCALE ([^)]*)\)", text)
    if not header or header.group(1).strip() != "1ps":
        raise CheckError(f"{raw}: expected TIMESCALE 1ps")
    interconnects = re.findall(r"\(INTERCONNECT \S+ \S+ ((?:\([^()]*\)\s*)+)\)", text)
    wired = [values for values in interconnects if any(v not in (None, 0.0) for v in sdf_values(values))]
    if wired:
        raise CheckError(f"{raw}: {len(wired)} interconnect delays are not zero")

    cells = netlist_connections(netlist_text)
    clocks = clock_cells(cells)
    resets = set_clear_delays(set_clear)
    blocks = re.findall(r'\(CELL\s*\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ([^)]*)\)(.*?)\n \)', text, re.S)
    entry = re.compile(r"(?:\(COND\s+([^\n]*?)\s*\n\s*)?\(IOPATH\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)")
    stats = {"cells": 0, "paths": 0, "folded": 0, "clock": 0, "set_clear": 0, "macros": 0}
    # Icarus ignores TIMESCALE and reads every value in the cell models' unit, so it is written in ns
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{TOP}")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
    for celltype, instance, body in blocks:
        name = plain(instance.replace("\\", ""))
        if celltype == TOP:
            continue
        if celltype.startswith(MACROS):
            stats["macros"] += 1
            continue
        delay = body.split("(TIMINGCHECK")[0]
        paths = {}
        for condition, source, target, values in entry.findall(delay):
            rise, fall = sdf_values(values)
            if condition:
                stats["folded"] += 1
            known = paths.setdefault((source, target), {"plain": [None, None], "cond": [None, None]})
            slot = known["cond" if condition else "plain"]
            for index, value in enumerate((rise, fall)):
                if value is not None:
                    slot[index] = value if slot[index] is None else max(slot[index], value)
        if not paths:
            continue
        if name in clocks:
            stats["clock"] += 1
        if not re.fullmatch(r"[A-Za-z_]\w*", names.get(name, name)):
            raise CheckError(f"SDF instance {instance} has no plain name in the simulated netlist")
        lines += [" (CELL", f'  (CELLTYPE "{celltype}")', f"  (INSTANCE {names.get(name, name)})", "  (DELAY",
                  "   (ABSOLUTE"]
        for (source, target), known in paths.items():
            rise, fall = [known["plain"][i] if known["plain"][i] is not None else known["cond"][i] for i in (0, 1)]
            if celltype.startswith("DFFASRHQN") and source == "SETN":
                continue
            if celltype.startswith("DFFASRHQN") and source == "RESETN":
                if name not in resets:
                    raise CheckError(f"no RESETN delay listed for {name}")
                rise = fall = resets[name]
                stats["set_clear"] += 1
            if name in clocks:
                rise = fall = 0.0
            if rise is None and fall is None:
                continue
            rise = fall if rise is None else rise
            fall = rise if fall is None else fall
            lines.append(f"    (IOPATH {source} {target} ({rise / 1000.0:.6f}) ({fall / 1000.0:.6f}))")
            stats["paths"] += 1
        lines += ["   )", "  )", " )"]
        stats["cells"] += 1
    lines.append(")")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    stats["clock_buffers"] = sum(not cells[name][0].startswith(("ICG", "AO22")) for name in clocks)
    stats["instances"] = len(cells)
    return stats


# ---------------------------------------------------------------- compile and run

def cell_models(work):
    """Kit cell models for timed simulation in Icarus.

    The zero-delay models of gate_netlist are edited three ways: femtosecond precision, no
    fixed 10 ps clock-to-output (the SDF gives the real one), and no ifnone on edge-sensitive
    paths, which Icarus rejects.
    """
    path = cell_model_file(work, "scripts/ingest_reset_gatesim.py")
    text = open(path).read()
    text, scales = re.subn(r"^`timescale 1ns/10ps$", "`timescale 1ns/1fs", text, flags=re.M)
    text, fixed = re.subn(r"\bbuf #0\.01 \(", "buf (", text)
    text = re.sub(r"\bifnone\s+\(\s*(posedge|negedge)\b", r"(\1", text)
    if scales != 1 or fixed == 0:
        raise CheckError("the kit cell models no longer have the form this script edits")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def probe_include(netlist_text, work):
    nets = set(re.findall(r"^\s*wire\s+\\head_samples\[(\d+)\]\s*;", netlist_text, re.M))
    if len(nets) != SAMPLE_BITS:
        raise CheckError(f"netlist has {len(nets)} of the {SAMPLE_BITS} head_samples nets")
    path = os.path.join(work, "ingest_probes.svh")
    with open(path, "w") as handle:
        for bit in range(SAMPLE_BITS):
            handle.write(f"assign head_samples_probe[{bit}] = dut.\\head_samples[{bit}] ;\n")
    return path


def with_timescale(path, work, name):
    copy = os.path.join(work, name)
    with open(copy, "w") as handle:
        handle.write("`timescale 1ns/1fs\n")
        handle.write(open(path, errors="replace").read())
    return copy


def simulation_netlist(netlist, work):
    """Netlist copy for Icarus and the simulation name of every instance.

    Icarus reads an escaped dot in an SDF instance name as a hierarchy divider, so every
    escaped instance name is made a plain identifier in the copy and in the SDF.
    """
    prepared = prepare([netlist], work, say)[0]
    text = open(prepared, errors="replace").read()
    names = {}
    used = set()

    def rename(found):
        original = found.group(2).replace("\\", "").strip()
        simple = re.sub(r"\W", "_", original)
        if simple in used:
            raise CheckError(f"instance {original} and another map to {simple}")
        used.add(simple)
        names[original.removesuffix("_inst")] = simple
        names[original] = simple
        return f"{found.group(1)}{simple} ("

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s+)\(", rename, text, flags=re.M)
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1fs\n")
        handle.write(text)
    return path, names


def compile_bench(netlist, simulated, work):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not on PATH")
    probe_include(open(netlist, errors="replace").read(), work)
    files = [BENCH, RING_MASTER, simulated]
    macro_dir = os.path.join(ROOT, "rtl", "macros")
    sources = sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".sv"))
    for source in sources:
        files.append(with_timescale(source, work, os.path.basename(source)))
    files.append(cell_models(work))
    image = os.path.join(work, "bench.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-gspecify", "-I", work, "-o", image,
                             "-s", "ingest_reset_gate_tb"] + files, capture_output=True, text=True)
    log = os.path.join(work, "compile.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or not os.path.isfile(image):
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if re.search(r"error|sorry|Unknown module", line, re.I)]
        raise CheckError(f"iverilog failed ({log}): " + " | ".join(errors[:5]))
    return image


def run_chunk(image, sdf, work, index, offsets, arguments, progress):
    """Run one simulation over its offsets and report each trial as it ends."""
    offsets_path = os.path.join(work, f"offsets_{index:02d}.txt")
    with open(offsets_path, "w") as handle:
        handle.write("".join(f"{offset}\n" for offset in offsets))
    command = ["vvp", "-n", image, f"+sdf={sdf}", f"+offsets={offsets_path}", f"+fe_lead_ps={arguments.fe_lead}",
               f"+lead_tolerance_ps={arguments.lead_tolerance}"]
    started = time.time()
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    timer = threading.Timer(arguments.timeout, process.kill)
    timer.start()
    for line in process.stdout:
        lines.append(line)
        if line.startswith("TRIAL"):
            progress(line)
    code = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        lines.append("TIMEOUT\n")
    output = "".join(lines)
    with open(os.path.join(work, f"simulation_{index:02d}.log"), "w") as handle:
        handle.write(output)
    return index, offsets, output, code, time.time() - started


def parse_chunk(output, offsets, code):
    """Trial rows of one simulation; CheckError if it did not run cleanly to its end."""
    problems = []
    if code:
        problems.append(f"vvp exit {code}")
    sdf_messages = [line for line in output.splitlines() if line.startswith(("SDF ERROR", "SDF WARNING"))]
    if sdf_messages:
        problems.append(f"{len(sdf_messages)} SDF messages, first: {sdf_messages[0]}")
    if "TIMEOUT" in output.splitlines():
        problems.append("time-out")
    for line in output.splitlines():
        if line.startswith("BENCH ERROR"):
            problems.append(line)
    done = re.search(r"^BENCH DONE trials=(\d+)$", output, re.M)
    if not done:
        problems.append("no BENCH DONE line")
    elif int(done.group(1)) != len(offsets):
        problems.append(f"{done.group(1)} trials run of {len(offsets)}")
    annotation = re.search(r"^ANNOTATION head_valid=(-?[\d.]+) fe_tready=(-?[\d.]+)$", output, re.M)
    if not annotation:
        problems.append("no ANNOTATION line")
    else:
        for port, value in zip(("head_valid", "fe_tready"), annotation.groups()):
            if not 10.0 < float(value) < 500.0:
                problems.append(f"clock to {port} {value} ps, so the delays were not annotated")
    rows = []
    for line in output.splitlines():
        if not line.startswith("TRIAL"):
            continue
        found = TRIAL_LINE.match(line)
        if not found:
            error = re.match(r"^TRIAL offset=(-?\d+) outcome=ERROR detail=(\S+)", line)
            problems.append(f"trial at {error.group(1)} ps: {error.group(2)}" if error else f"unparsed line: {line}")
            continue
        offset, lead, outcome, status, target, heads, reason = found.groups()
        if outcome not in OUTCOMES:
            problems.append(f"unknown outcome {outcome}")
            continue
        rows.append({"offset": int(offset), "lead": float(lead), "outcome": outcome, "status": status,
                     "heads": heads, "reason": reason.strip()})
    if sorted(row["offset"] for row in rows) != sorted(offsets):
        problems.append(f"{len(rows)} trial rows for {len(offsets)} offsets")
    if problems:
        raise CheckError("; ".join(problems))
    return rows


def windows(text):
    """Offsets of comma-separated from:to:step windows, in ps."""
    offsets = set()
    for window in text.split(","):
        first, last, step = (int(value) for value in window.split(":"))
        offsets |= set(range(first, last + 1, step))
    return offsets


def offset_list(arguments):
    if arguments.offsets:
        return sorted(set(int(value) for value in arguments.offsets.split(",")))
    return sorted(windows(arguments.fine) | windows(arguments.coarse))


def ranges(rows):
    """Runs of neighbouring offsets with one outcome."""
    runs = []
    for row in sorted(rows, key=lambda row: row["offset"]):
        if runs and runs[-1][2] == row["outcome"]:
            runs[-1][1] = row["offset"]
            runs[-1][3] += 1
        else:
            runs.append([row["offset"], row["offset"], row["outcome"], 1])
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized or routed sic_node netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="node")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fe-lead", type=float, default=40.0,
                        help="ps by which the fe edge after the FIFO write of beat 3 leads the storing core edge")
    parser.add_argument("--lead-tolerance", type=float, default=15.0)
    # Fine steps around the storing edge and the two core edges before it, where the flush
    # synchroniser of the mended node samples the reset, and coarse steps over a core and an fe period
    parser.add_argument("--fine", default="-150:300:2,830:950:2,1720:1840:2",
                        help="from:to:step windows of offsets in ps, positive before the storing edge")
    parser.add_argument("--coarse", default="-900:2400:25")
    parser.add_argument("--offsets", help="comma-separated offsets in ps instead of the sweeps")
    parser.add_argument("--timeout", type=float, default=3600.0, help="s per simulation")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    try:
        # Write and clean the delays
        say(f"{arguments.label}: writing the TT SDF of {arguments.netlist} with OpenSTA, no wire parasitics")
        raw, set_clear = write_sdf(arguments.netlist, work)
        simulated, names = simulation_netlist(arguments.netlist, work)
        sdf = os.path.join(work, "node.sdf")
        stats = clean_sdf(raw, set_clear, open(arguments.netlist, errors="replace").read(), names, sdf)
        say(f"{arguments.label}: {stats['paths']} IOPATHs on {stats['cells']} of {stats['instances']} instances, "
            f"{stats['folded']} conditional arcs folded, {stats['clock']} clock-network cells set to zero delay "
            f"({stats['clock_buffers']} besides the muxes and ICGs), {stats['set_clear']} reset arcs from "
            f"report_dcalc, {stats['macros']} memories left zero-delay")
        if stats["paths"] < stats["instances"] // 2:
            raise CheckError(f"only {stats['paths']} IOPATHs for {stats['instances']} instances")

        # Compile the bench
        say(f"{arguments.label}: compiling in Icarus with specify blocks")
        image = compile_bench(arguments.netlist, simulated, work)

        # Sweep the offsets
        offsets = offset_list(arguments)
        count = max(1, min(arguments.jobs, len(offsets)))
        chunks = [offsets[i::count] for i in range(count)]
        # Icarus takes minutes to annotate the SDF, so each parallel simulation runs an
        # interleaved share of all the offsets rather than one offset
        say(f"{arguments.label}: {len(offsets)} offsets from {offsets[0]} to {offsets[-1]} ps in {len(chunks)} "
            f"parallel simulations, fe lead {arguments.fe_lead:g} ps")
        rows = []
        failures = []
        lock = threading.Lock()
        counted = [0]

        def progress(line):
            found = TRIAL_LINE.match(line)
            with lock:
                counted[0] += 1
                if found:
                    say(f"{arguments.label}: {counted[0]}/{len(offsets)} offset {found.group(1)} ps {found.group(3)}")
                else:
                    say(f"{arguments.label}: {counted[0]}/{len(offsets)} {line.strip()}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_chunk, image, sdf, work, index, chunk, arguments, progress)
                       for index, chunk in enumerate(chunks)]
            for future in concurrent.futures.as_completed(futures):
                index, chunk, output, code, seconds = future.result()
                try:
                    rows += parse_chunk(output, chunk, code)
                    say(f"{arguments.label}: simulation {index} finished in {seconds / 60.0:.1f} min")
                except CheckError as error:
                    failures.append(f"simulation {index}: {error}")
                    say(f"{arguments.label}: simulation {index} could not run: {error}")
        if failures:
            raise CheckError(f"{len(failures)} simulations did not complete: {failures[0]}")
    except CheckError as error:
        say(f"FAIL {arguments.label}: {error}")
        return 2

    return report(rows, arguments.label, (time.time() - started) / 60.0)


def report(rows, label, minutes):
    """Print the table and the verdict; 1 if any offset is BAD."""
    rows = sorted(rows, key=lambda row: row["offset"])
    print(f"\n{'offset ps':>9}  {'fe lead ps':>10}  {'outcome':<14} heads")
    for row in rows:
        print(f"{row['offset']:>9}  {row['lead']:>10.1f}  {row['outcome']:<14} {row['heads']} {row['reason']}")
    print(f"\n{'from ps':>8} {'to ps':>6}  {'outcome':<14} offsets")
    for first, last, outcome, count in ranges(rows):
        print(f"{first:>8} {last:>6}  {outcome:<14} {count}")
    print()
    bad = [row for row in rows if row["outcome"].startswith("BAD")]
    if bad:
        kinds = sorted(set(row["outcome"] for row in bad))
        say(f"FAIL {label}: {len(bad)} of {len(rows)} offsets BAD ({', '.join(kinds)}), "
            f"offsets {bad[0]['offset']} to {bad[-1]['offset']} ps, {minutes:.1f} min")
        return 1
    say(f"PASS {label}: no BAD outcome at {len(rows)} offsets, {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
