#!/usr/bin/env python3
"""Floorplan and scan check of a placed level against the plan."""
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = f"{FLOW_HOME}/platforms/asap7/lef"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Pin sides from the plan, first match wins
NODE_SIDES = [
    (["fe_*", "clk_fe", "rst_fe_n"], "N"),
    (["clk_core", "rst_core_n", "est_*", "head_*", "launch_*", "gram_*"], "S"),
    (["chain_in_*", "ring_in_*", "clk_ring", "rst_ring_n", "clk_scan", "scan_mode", "scan_en", "scan_in*"], "W"),
    (["chain_out_*", "ring_out_*", "scan_out*"], "E"),
]
NODE_SOUTH_BAND = ["chain_*", "ring_*", "scan_in*", "scan_out*"]
TOP_SIDES = [
    (["fe*", "clk_fe*", "rst_fe*"], "N"),
    (["clk_core", "rst_core_n", "est_*", "soft_*"], "S"),
    (["ring_*", "clk_ring", "rst_ring_n", "clk_scan", "scan_mode", "scan_en", "scan_in*"], "W"),
    (["scan_out*"], "E"),
]

# Node macros: instance suffix, DEF orientation, edges the macro must touch
NODE_MACROS = [
    ("u_channel_store.u_macro", "FN", ["west", "north"]),
    ("u_gram_store.u_macro", "N", ["east", "north"]),
    ("u_residual_a.u_macro", "FN", ["south"]),
    ("u_residual_b.u_macro", "N", ["south"]),
]


class Design:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
            x0, y0 = float(x) / self.dbu, float(y) / self.dbu
            self.rows.append((x0, y0, x0 + int(count) * float(step) / self.dbu))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name.replace("\\", "")] = (master, status, float(x) / self.dbu, float(y) / self.dbu, orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)", entry).group(1)
                self.components[name.replace("\\", "")] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), "UNPLACED", 0, 0, "N")
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name or "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
            self.pins[name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                float(place.group(2)) / self.dbu if place else None,
                float(place.group(3)) / self.dbu if place else None)

    def core(self):
        xs = [r[0] for r in self.rows] + [r[2] for r in self.rows]
        ys = [r[1] for r in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def box(design, sizes, name):
    master, _, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p) for p in patterns)


def side_of(design, pin):
    _, x, y = design.pins[pin]
    x0, y0, x1, y1 = design.die
    distances = {"W": abs(x - x0), "E": abs(x1 - x), "S": abs(y - y0), "N": abs(y1 - y)}
    return min(distances, key=distances.get)


def setting(path, name):
    found = re.search(rf"^\s*set {name} (\S+)", open(path).read(), re.M)
    return found.group(1) if found else None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, problems, shown=8):
        if problems:
            self.failures += 1
            print(f"FAIL {title}: {len(problems)} problems")
            for problem in problems[:shown]:
                print(f"     {problem}")
        else:
            print(f"PASS {title}")


def check_utilization(report, design, sizes, low, high):
    core = design.core()
    area = 0.0
    for name, (master, *_rest) in design.components.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0, 0))
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    print(f"     utilization {100 * utilization:.1f} % of {core_area:.0f} um2")
    report.check(f"utilization within {100 * low:.0f} to {100 * high:.0f} %",
                 [] if low <= utilization <= high else [f"{100 * utilization:.1f} %"])


def check_keepouts(report, design, sizes, halo):
    macros = [box(design, sizes, n) for n, c in design.components.items() if c[0] in sizes and c[0].startswith(("fakeram", "fakeregfile", "sic_node"))]
    problems = []
    margin = halo - 0.01
    for name, component in design.components.items():
        if component[0].startswith(("fakeram", "fakeregfile", "sic_node")) or component[0] not in sizes:
            continue
        x0, y0, x1, y1 = box(design, sizes, name)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + margin and mx0 - margin < x1 and y0 < my1 + margin and my0 - margin < y1:
                problems.append(f"{name} lies within {halo} um of a macro")
                break
    report.check(f"no cell within the {halo} um keep-out of a macro", problems)


def check_pins(report, design, sides):
    problems = []
    for pin in design.pins:
        for patterns, side in sides:
            if matches(pin, patterns):
                if design.pins[pin][1] is None:
                    problems.append(f"{pin} is not placed")
                elif side_of(design, pin) != side:
                    problems.append(f"{pin} is on the {side_of(design, pin)} edge, not {side}")
                break
        else:
            problems.append(f"{pin} has no planned side")
    report.check("pin sides", problems)


def check_layers(report, design, top_layer, allowed_pins):
    limit = LAYER_ORDER.index(top_layer)
    problems = [f"{pin} on {layer}" for pin, (layer, _, _) in design.pins.items()
                if layer not in allowed_pins or LAYER_ORDER.index(layer) > limit]
    report.check(f"pins on {'/'.join(allowed_pins)} at or below {top_layer}", problems)


def check_chains(report, design, path, chains, tail=()):
    problems = []
    if not os.path.exists(path):
        report.check("scan chains", [f"no chain report {path}"])
        return
    order = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, root = line.replace("\\", "").split()[:4]
        order.setdefault(int(chain), []).append((int(position), name, root))
    if sorted(order) != list(range(chains)):
        problems.append(f"chains {sorted(order)}, expected 0 to {chains - 1}")
    for chain, members in sorted(order.items()):
        members.sort()
        names = [name for _, name, _ in members]
        flops = [m for m in members if not m[1].startswith("scan_lockup") and m[2] != "sic_node"]
        if not flops:
            problems.append(f"chain {chain} holds no flop")
        missing = [n for n in names if n not in design.components]
        if missing:
            problems.append(f"chain {chain}: {missing[0]} is not in the layout")
        own = [n for n in names if n not in tail]
        if own and not own[-1].startswith("scan_lockup"):
            problems.append(f"chain {chain} ends on {own[-1]}, not a lockup latch")
        if list(names[len(own):]) != list(tail):
            problems.append(f"chain {chain} ends with {names[len(own):]}, expected {list(tail)}")
        for (_, first, first_root), (_, second, second_root) in zip(members, members[1:]):
            if second in tail or first.startswith("scan_lockup") or second.startswith("scan_lockup"):
                continue
            if first_root != second_root:
                problems.append(f"chain {chain} passes from {first} to {second} between trees without a lockup latch")
        for name in names:
            if re.search(r"stage[12]_q", name):
                problems.append(f"chain {chain} holds synchroniser flop {name}")
    report.check(f"{chains} scan chains with lockup latches", problems)


def check_node(report, design, root):
    sizes = lef_sizes(sorted(glob.glob(f"{KIT_LEF}/asap7sc7p5t_28_*_1x_220121a.lef")) +
                      [f"{KIT_LEF}/fakeram_256x128.lef", f"{KIT_LEF}/fakeregfile_64x64.lef"])
    limits = tomllib.load(open(f"{root}/signoff/sic_node.limits.toml", "rb"))
    floorplan = f"{root}/flow/node/floorplan.tcl"
    utilization = float(setting(floorplan, "utilization") or 0)
    report.check("floorplan sized for 53 % starting utilization",
                 [] if abs(utilization - 0.53) < 1e-6 else [f"set utilization {utilization}"])
    check_utilization(report, design, sizes, 0.45, 0.75)
    check_keepouts(report, design, sizes, float(setting(floorplan, "macro_halo") or 0))
    check_pins(report, design, NODE_SIDES)
    core = design.core()
    band = [f"{pin} at y {y:.2f} on {layer}" for pin, (layer, x, y) in design.pins.items()
            if matches(pin, NODE_SOUTH_BAND) and (layer != "M4" or y is None or y > core[1] + 24.0)]
    report.check("chain, ring and scan pins on M4 in the 24 um south band", band)

    problems = []
    for suffix, orient, edges in NODE_MACROS:
        found = [n for n in design.components if n.endswith(suffix)]
        if len(found) != 1:
            problems.append(f"{len(found)} macros end in {suffix}")
            continue
        name = found[0]
        if design.components[name][4] != orient:
            problems.append(f"{name} is {design.components[name][4]}, not {orient}")
        x0, y0, x1, y1 = box(design, sizes, name)
        touching = {"west": abs(x0 - core[0]) < 0.3, "east": abs(x1 - core[2]) < 0.3,
                    "south": abs(y0 - core[1]) < 0.3, "north": abs(y1 - core[3]) < 0.3}
        problems += [f"{name} does not stand against the {edge} edge" for edge in edges if not touching[edge]]
        if design.components[name][1] not in ("FIXED", "COVER"):
            problems.append(f"{name} is not fixed")
    report.check("macro places and orientations", problems)

    place = open(f"{root}/flow/node/place.tcl").read()
    layers = re.search(r"set_routing_layers -signal (M\d)-(M\d)", place)
    pdn = re.search(r"define_pdn_grid .*-pins (M\d)", open(f"{root}/flow/node/pdn.tcl").read())
    top_layer = limits["routing"]["top_layer"]
    problems = []
    if not layers or LAYER_ORDER.index(layers.group(2)) > LAYER_ORDER.index(top_layer):
        problems.append(f"signal layers {layers.groups() if layers else None} reach above {top_layer}")
    if not pdn or pdn.group(1) != limits["routing"]["top_supply_layer"]:
        problems.append(f"supply pins on {pdn.group(1) if pdn else None}, not {limits['routing']['top_supply_layer']}")
    report.check("routing layers of the flow", problems)
    check_layers(report, design, top_layer, ["M4", "M5"])
    chains = re.search(r"scan_stitch (\d+)", place)
    check_chains(report, design, os.path.join(os.path.dirname(args.def_file), "scan_chains.txt"),
                 int(chains.group(1)) if chains else 0)


def check_top(report, design, root):
    node_lef = os.environ.get("NODE_DIR", "build/sic_node") + "/sic_node.lef"
    sizes = lef_sizes(sorted(glob.glob(f"{KIT_LEF}/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{KIT_LEF}/fakeram_256x64.lef", node_lef])
    limits = tomllib.load(open(f"{root}/signoff/sic_top.limits.toml", "rb"))
    settings = f"{root}/flow/top/settings.tcl"
    channel = float(setting(settings, "channel_um"))
    check_utilization(report, design, sizes, 0.40, 0.75)
    check_keepouts(report, design, sizes, 2.0)
    check_pins(report, design, TOP_SIDES)

    problems = []
    nodes = sorted(n for n, c in design.components.items() if c[0] == "sic_node")
    boxes = [box(design, sizes, n) for n in nodes]
    if [n for n in nodes] != [f"u_node{i}" for i in range(4)]:
        problems.append(f"nodes {nodes}")
    x0, y0, x1, y1 = design.die
    if boxes:
        gaps = [boxes[0][0] - x0] + [b[0] - a[2] for a, b in zip(boxes, boxes[1:])] + [x1 - boxes[-1][2]]
        gaps += [y1 - b[3] for b in boxes]
        problems += [f"channel of {gap:.2f} um" for gap in gaps if gap > channel + 1e-6 or gap < 0]
        problems += [f"{n} is {design.components[n][4]}" for n in nodes if design.components[n][4] != "N"]
        for index in range(len(nodes)):
            for pin, (layer, x, y) in design.pins.items():
                if pin.startswith(f"fe{index}_") or pin in (f"clk_fe{index}", f"rst_fe{index}_n"):
                    if x is None or not boxes[index][0] <= x <= boxes[index][2]:
                        problems.append(f"{pin} is not above u_node{index}")
    centre = (x0 + x1) / 2
    for pin, (layer, x, y) in design.pins.items():
        if matches(pin, ["est_*", "clk_core", "rst_core_n"]) and (x is None or abs(x - centre) > 60):
            problems.append(f"{pin} is not at the south centre")
        if matches(pin, ["soft_*"]) and (x is None or x < centre):
            problems.append(f"{pin} is not in the south east")
    report.check(f"nodes in a row with channels of at most {channel} um", problems)

    problems = []
    memories = {n: c for n, c in design.components.items() if c[0] == "fakeram_256x64"}
    for name, component in memories.items():
        if component[4] != "N":
            problems.append(f"{name} is {component[4]}, not N")
        if abs(box(design, sizes, name)[1] - design.core()[1]) > 0.1:
            problems.append(f"{name} does not stand on the core's south edge")
    order = [n for n in memories if n.startswith("u_order")]
    soft = [n for n in memories if n.startswith("u_softbuf")]
    if len(order) != 1 or len(soft) != 1:
        problems.append(f"order table {order}, soft-bit buffer {soft}")
    elif not memories[order[0]][2] < memories[soft[0]][2]:
        problems.append("the soft-bit buffer is not east of the order table")
    report.check("memory places and orientations", problems)

    problems = []
    if setting(settings, "signal_layer_max") != limits["routing"]["top_layer"]:
        problems.append(f"signal_layer_max {setting(settings, 'signal_layer_max')}")
    pdn = open(f"{root}/flow/top/pdn.tcl").read()
    pins = re.search(r"define_pdn_grid -name top .*-pins (M\d)", pdn)
    if not pins or pins.group(1) != limits["routing"]["top_supply_layer"]:
        problems.append(f"supply pins on {pins.group(1) if pins else None}")
    for layer in ("M8", "M9"):
        if not re.search(rf"add_pdn_stripe -grid top -layer {layer} ", pdn):
            problems.append(f"no {layer} straps")
    if not re.search(r"add_pdn_connect -grid node -layers \{M6 M7\}", pdn):
        problems.append("node M6 pins not joined to M7")
    report.check("routing layers of the flow", problems)
    check_layers(report, design, limits["routing"]["top_layer"], ["M4", "M5"])
    check_chains(report, design, os.path.join(os.path.dirname(args.def_file), "reports", "scan_chains.txt"),
                 int(setting(settings, "scan_chains")), tail=tuple(f"u_node{i}" for i in range(4)))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["node", "top"], default="node")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: the level's 3_place.def)")
    parser.add_argument("--root", default=".", help="repository root, for the flow's settings and the limits")
    args = parser.parse_args()
    args.def_file = args.def_file or f"build/sic_{args.level}/3_place.def"
    print(f"check_floorplan: {args.level} from {args.def_file}", flush=True)
    if not os.path.exists(args.def_file):
        print(f"FAIL no placed DEF {args.def_file}")
        sys.exit(1)
    report = Report()
    design = Design(args.def_file)
    (check_node if args.level == "node" else check_top)(report, design, args.root)
    print(f"check_floorplan: {'PASS' if not report.failures else f'FAIL, {report.failures} checks'}")
    sys.exit(1 if report.failures else 0)
