#!/usr/bin/env python3
"""Spare-cell islands of a level's final DEF."""
import argparse
import csv
import math
import os
import re
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = f"{FLOW_HOME}/platforms/asap7/lef"
CELL_LEFS = [f"{KIT_LEF}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
ROW_HEIGHT = 0.27

REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
FILL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
BLOCK_PREFIXES = {"node": ("fakeram", "fakeregfile"), "top": ("fakeram", "fakeregfile", "sic_node")}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}

SPARE_NAME = re.compile(r"spare_i(\d{2,})_([a-z0-9]+)$")
TIE_NET = re.compile(r"spare_i(\d{2,})_tie$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^()]*\)")
SHOWN = 20
SCAN_PINS = ("SE", "SI")
TABLE_COLUMNS = ["name", "kind", "master", "island", "x_um", "y_um", "orient", "tie_net"]


class CheckError(Exception):
    pass


class Problems:
    """Failures by category, printed as they are found."""

    def __init__(self):
        self.found = {}

    def add(self, category, text):
        entries = self.found.setdefault(category, [])
        entries.append(text)
        if len(entries) <= SHOWN:
            print(f"FAIL {category}: {text}")

    def close(self):
        for category, entries in self.found.items():
            if len(entries) > SHOWN:
                print(f"FAIL {category}: {len(entries) - SHOWN} more")
        if not self.found:
            return ""
        category, entries = next(iter(self.found.items()))
        counts = ", ".join(f"{category} ({len(entries)})" for category, entries in self.found.items())
        return f"{counts}, first {category}: {entries[0]}"


class Cell:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.inputs = []
        self.outputs = []


def read_lef(path):
    """Sizes and signal pins of every macro in a LEF."""
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    cells = {}
    macro = pin = None
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, cell, pin = words[1], Cell(None, None), None
                cells[macro] = cell
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None and cell.width is None:
                cell.width, cell.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif key == "DIRECTION" and pin:
                direction = words[1]
            elif key == "USE" and pin:
                use = words[1]
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            cell.inputs.append(pin)
                        elif direction == "OUTPUT":
                            cell.outputs.append(pin)
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


def read_mix(path):
    """Kinds and masters of one island, in order."""
    if not os.path.isfile(path):
        raise CheckError(f"no spare mix {path}")
    mix = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not re.fullmatch(r"[a-z0-9]+", words[0]):
            raise CheckError(f"{path}:{number}: expected a kind and a master, found '{line.strip()}'")
        if words[0] in mix:
            raise CheckError(f"{path}:{number}: kind {words[0]} given twice")
        mix[words[0]] = words[1]
    if "tielo" not in mix:
        raise CheckError(f"{path} has no tielo kind to drive the tie nets")
    return mix


class Layout:
    """The parts of a DEF that the check needs, read in one pass."""

    def __init__(self, path):
        self.design = None
        self.dbu = None
        self.counts = {}
        self.spares = {}
        self.registers = []
        self.net_pins = {}
        self.pin_nets = {}
        self.tie_nets = {}
        self.totals = {}
        with open(path, errors="replace") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and self.design is None:
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = float(words[3])
                elif words[0] == "COMPONENTS":
                    self.totals["COMPONENTS"] = self.components(lines, int(words[1]))
                elif words[0] in ("NETS", "SPECIALNETS"):
                    self.totals[words[0]] = self.nets(lines, int(words[1]), words[0])
        if self.dbu is None:
            raise CheckError("no UNITS DISTANCE MICRONS line")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.totals:
                raise CheckError(f"no {section} section")

    def components(self, lines, declared):
        count = 0
        pending = ""
        for line in lines:
            text = line.strip()
            if not text:
                continue
            if text.startswith("END COMPONENTS"):
                break
            if pending:
                text = pending + " " + text
                pending = ""
            if not text.endswith(";"):
                pending = text
                continue
            words = text.split()
            if words[0] != "-" or len(words) < 4:
                raise CheckError(f"unparsed component '{text[:100]}'")
            count += 1
            name, master = words[1], words[2]
            if master.startswith(FILL_PREFIXES):
                continue
            self.counts[master] = self.counts.get(master, 0) + 1
            spare = name.startswith("spare_")
            if not spare and not master.startswith(REGISTER_PREFIXES):
                continue
            place = None
            for index in range(3, len(words) - 5):
                if words[index] in PLACEMENTS and words[index - 1] == "+":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise CheckError(f"unparsed placement '{text[:100]}'")
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu, words[index + 5])
                    break
            if spare:
                self.spares[name] = (master, place)
            else:
                self.registers.append((name.replace("\\", ""), master, place))
        else:
            raise CheckError("COMPONENTS section without END COMPONENTS")
        if pending or count != declared:
            raise CheckError(f"COMPONENTS declares {declared}, {count} read")
        return count

    def nets(self, lines, declared, section):
        # Only the connections before the first "+" count, and those of every net that touches a spare
        # are kept. Routing points look like connections, so everything after the "+" is skipped.
        special = section == "SPECIALNETS"
        count = 0
        name = None
        for line in lines:
            if name is None:
                text = line.strip()
                if not text:
                    continue
                if text.startswith("END " + section):
                    break
                if not text.startswith("-"):
                    raise CheckError(f"unparsed {section} line '{text[:100]}'")
                words = text.split(None, 2)
                if len(words) < 2:
                    raise CheckError(f"unparsed {section} line '{text[:100]}'")
                name = words[1]
                line = words[2] if len(words) > 2 else ""
                count += 1
                parts = []
                keep = name.startswith("spare_i")
                routing = False
            if routing:
                if line.rstrip().endswith(";"):
                    name = None
                continue
            ends = [position for position in (line.find("+"), line.find(";")) if position >= 0]
            stop = min(ends) if ends else len(line)
            part = line[:stop]
            parts.append(part)
            keep = keep or "spare_i" in part
            if not ends:
                continue
            if keep:
                self.connected(name, CONNECTION.findall(" ".join(parts)), special)
            if line[stop] == ";" or line.rstrip().endswith(";"):
                name = None
            else:
                routing = True
        else:
            raise CheckError(f"{section} section without END {section}")
        if name is not None or count != declared:
            raise CheckError(f"{section} declares {declared}, {count} read")
        return count

    def connected(self, net, connections, special):
        for instance, pin in connections:
            if instance.startswith("spare_i"):
                self.pin_nets.setdefault((instance, pin), []).append(net)
        if not special:
            self.net_pins[net] = len(connections)
            if TIE_NET.match(net):
                self.tie_nets[net] = connections


class Grid:
    """Points in square buckets, for the nearest one to a place."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = {}
        for point in points:
            self.buckets.setdefault((int(point[0] // size), int(point[1] // size)), []).append(point)
        keys = list(self.buckets)
        self.low = (min(k[0] for k in keys), min(k[1] for k in keys))
        self.high = (max(k[0] for k in keys), max(k[1] for k in keys))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def nearest(self, x, y):
        # Every bucket beyond ring r lies at least r buckets away, so the search stops there
        column, row = int(x // self.size), int(y // self.size)
        reach = max(column - self.low[0], self.high[0] - column, row - self.low[1], self.high[1] - row, 0)
        best, found = math.inf, None
        for radius in range(reach + 1):
            for key in self.ring(column, row, radius):
                for point in self.buckets.get(key, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance < best:
                        best, found = distance, point[2]
            if best <= radius * self.size:
                break
        return best, found


def centre(place, cell):
    x, y, orient = place
    width, height = cell.width, cell.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check_spares(layout, mix, spare_cells, problems, allow_used=False):
    """Names, masters, islands and tie nets of the spares; returns the islands and the used spares."""
    islands = {}
    for name, (master, place) in layout.spares.items():
        found = SPARE_NAME.match(name)
        if not found:
            problems.add("spare name", f"{name} is not spare_i<NN>_<kind>")
            continue
        number, kind = found.groups()
        if kind not in mix:
            problems.add("unknown kind", f"{name} is of kind {kind}, which the mix does not have")
            continue
        if master != mix[kind]:
            problems.add("wrong master", f"{name} is {master}, the mix has {mix[kind]}")
        if master not in spare_cells:
            problems.add("master not in LEF", f"{name} is {master}, which the R-flavour LEF does not define")
        if place is None:
            problems.add("unplaced spare", name)
        islands.setdefault(number, {})[kind] = name
    used = {}
    if not islands:
        problems.add("missing kind", f"no spare islands in the DEF, every kind missing ({' '.join(mix)})")
        return islands, used

    for number in sorted(islands, key=int):
        island = islands[number]
        missing = [kind for kind in mix if kind not in island]
        if missing:
            problems.add("missing kind", f"island {number} has no {' '.join(missing)}")

        # Tie net driven by the tielo, reaching the island's spares alone
        tie = f"spare_i{number}_tie"
        members = set(island.values())
        tielo = island.get("tielo")
        driver = spare_cells.get(layout.spares[tielo][0]) if tielo else None
        if tie not in layout.tie_nets:
            problems.add("no tie net", f"{tie} is not in NETS")
        else:
            if driver and not any((tielo, pin) in layout.tie_nets[tie] for pin in driver.outputs):
                problems.add("tie net not driven", f"{tie} does not connect the output of {tielo}")
            foreign = [f"{instance}/{pin}" for instance, pin in layout.tie_nets[tie] if instance not in members]
            if foreign:
                problems.add("foreign pin on tie net", f"{tie} reaches {' '.join(foreign[:4])}")

        for kind, name in island.items():
            cell = spare_cells.get(layout.spares[name][0])
            if cell is None:
                continue
            lifted = {pin: layout.pin_nets.get((name, pin), []) for pin in cell.inputs
                      if layout.pin_nets.get((name, pin), []) != [tie]}
            driving = [(pin, net) for pin in cell.outputs if kind != "tielo"
                       for net in layout.pin_nets.get((name, pin), []) if layout.net_pins.get(net, 2) > 1]
            if lifted or driving:
                used[name] = (kind, lifted, driving)

            # Inputs on the tie net, outputs open
            if not allow_used:
                for pin, nets in lifted.items():
                    problems.add("spare input off its tie net",
                                 f"{name}/{pin} on {' '.join(nets) or 'no net'}, not {tie}")
                for pin, net in driving:
                    problems.add("connected spare output",
                                 f"{name}/{pin} on {net} with {layout.net_pins.get(net, 'special')} pins")
                continue

            # Check a used spare: every input on one net, an output that drives, scan pins still tied
            if not (lifted or driving):
                continue
            for pin, nets in lifted.items():
                if len(nets) != 1:
                    problems.add("used spare input not on one net",
                                 f"{name}/{pin} on {' '.join(nets) or 'no net'}")
            if not driving:
                problems.add("used spare drives nothing", f"{name} has inputs off {tie} and no output on a net")
            if kind == "sdff":
                for pin in SCAN_PINS:
                    if pin in lifted:
                        problems.add("used spare flop scan pin untied",
                                     f"{name}/{pin} on {' '.join(lifted[pin]) or 'no net'}, not {tie}")
    return islands, used


def report_usage(mix, islands, used):
    print(f"spare_check: {'kind':<6} {'total':>5} {'used':>5} {'unused':>6}")
    for kind in mix:
        total = sum(1 for island in islands.values() if kind in island)
        count = sum(1 for name, entry in used.items() if entry[0] == kind)
        print(f"spare_check: {kind:<6} {total:>5} {count:>5} {total - count:>6}")
    print(f"spare_check: {len(used)} spares used")
    for name, (kind, lifted, driving) in sorted(used.items())[:SHOWN]:
        inputs = ", ".join(f"{pin} {' '.join(nets) or 'open'}" for pin, nets in lifted.items()) or "none"
        outputs = ", ".join(f"{pin} {net}" for pin, net in driving) or "none"
        print(f"spare_check:   {name}: inputs off the tie net {inputs}; outputs {outputs}")
    if len(used) > SHOWN:
        print(f"spare_check:   {len(used) - SHOWN} more used spares")


def report_areas(layout, mix, islands, spare_cells, cells, level, problems):
    print(f"spare_check: {'kind':<6} {'master':<22} {'count':>5} {'area_um2':>10}")
    spare_area = 0.0
    for kind in mix:
        names = [island[kind] for island in islands.values() if kind in island]
        area = sum(spare_cells[layout.spares[n][0]].width * ROW_HEIGHT for n in names
                   if layout.spares[n][0] in spare_cells)
        spare_area += area
        print(f"spare_check: {kind:<6} {mix[kind]:<22} {len(names):>5} {area:>10.3f}")

    # Standard-cell area, blocks and memories left out
    cell_area = 0.0
    blocks = 0
    for master, count in layout.counts.items():
        if master in cells:
            cell_area += count * cells[master].width * cells[master].height
        elif master.startswith(BLOCK_PREFIXES[level]):
            blocks += count
        else:
            problems.add("unknown master", f"{count} instances of {master}, in no standard-cell LEF")
    share = 100 * spare_area / cell_area if cell_area else 0.0
    print(f"spare_check: spare area {spare_area:.3f} um2, {share:.3f} % of {cell_area:.1f} um2 of standard cells"
          f" ({blocks} block and memory instances left out)")


def register_points(layout, cells, used, problems):
    """Centres of the placed registers, with the spare flip-flops that are now in use."""
    registers = []
    for name, master, place in layout.registers:
        if place is None:
            problems.add("unplaced register", name)
        elif master in cells:
            registers.append((name, *centre(place, cells[master])))
    for name, (kind, lifted, driving) in used.items():
        master, place = layout.spares[name]
        if kind == "sdff" and place and master in cells:
            registers.append((name, *centre(place, cells[master])))
    return registers


def spare_points(spares, cells):
    """Centres of spares by kind, from (name, kind, master, place) entries."""
    points = {}
    for name, kind, master, place in spares:
        if place and master in cells:
            points.setdefault(kind, []).append((*centre(place, cells[master]), name))
    return points


def worst_distances(registers, points, mix, size):
    """The register farthest from its nearest spare of each kind, as (um, register, spare), or None."""
    worst = {}
    for kind in mix:
        if not points.get(kind):
            worst[kind] = None
            continue
        grid = Grid(points[kind], size)
        found = (-1.0, None, None)
        for name, x, y in registers:
            distance, spare = grid.nearest(x, y)
            if distance > found[0]:
                found = (distance, name, spare)
        worst[kind] = found
    return worst


def report_distances(registers, points, mix, limit, problems, allow_used):
    print(f"spare_check: {len(registers)} registers")
    if not registers:
        problems.add("no registers", "the DEF has no placed standard-cell flip-flop or latch")
        return None

    which = "unused spare" if allow_used else "spare"
    print(f"spare_check: {'kind':<6} {'worst_um':>8}  register, nearest {which}")
    worst = worst_distances(registers, points, mix, max(limit, 1.0))
    for kind in mix:
        if worst[kind] is None:
            print(f"spare_check: {kind:<6} {'-':>8}  no {which} of this kind")
            if allow_used:
                problems.add("no unused spare", f"every {kind} spare is used")
            continue
        distance, register, spare = worst[kind]
        print(f"spare_check: {kind:<6} {distance:>8.2f}  {register}, {spare}")
        if distance > limit:
            problems.add("register too far",
                         f"{register} is {distance:.2f} um from the nearest {kind} {which} {spare}, over {limit:g} um")
    return worst


def read_base(path, mix):
    """Spares of an earlier table as (name, kind, master, place, used)."""
    if not os.path.isfile(path):
        raise CheckError(f"no base table {path}")
    rows = []
    header = None
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for number, fields in enumerate(csv.reader(lines), 1):
        if header is None:
            header = fields
            if header not in (TABLE_COLUMNS, TABLE_COLUMNS + ["used"]):
                raise CheckError(f"{path}: columns {','.join(header)}, not {','.join(TABLE_COLUMNS)}[,used]")
            continue
        if len(fields) != len(header):
            raise CheckError(f"{path}: row {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        used = row.get("used", "no")
        if row["kind"] not in mix or used not in ("yes", "no"):
            raise CheckError(f"{path}: cannot read row {number} '{','.join(fields)}'")
        place = None
        if row["x_um"]:
            try:
                place = (float(row["x_um"]), float(row["y_um"]), row["orient"])
            except ValueError:
                raise CheckError(f"{path}: cannot read the place of row {number} '{','.join(fields)}'")
        rows.append((row["name"], row["kind"], row["master"], place, used == "yes"))
    if not rows:
        raise CheckError(f"{path} lists no spare")
    return rows


def compare_base(base, path, layout, registers, cells, mix, after, size, problems):
    # Check that the base and the layout hold the same spares in the same places
    names = set()
    for name, kind, master, place, used in base:
        names.add(name)
        if name not in layout.spares:
            problems.add("base mismatch", f"{name} of {os.path.basename(path)} is not in the DEF")
            continue
        now_master, now_place = layout.spares[name]
        moved = (place is None) != (now_place is None) or place and (
            abs(place[0] - now_place[0]) > 0.001 or abs(place[1] - now_place[1]) > 0.001 or place[2] != now_place[2])
        if now_master != master or moved:
            problems.add("base mismatch", f"{name} is {now_master} at {now_place}, the base has {master} at {place}")
    for name in sorted(set(layout.spares) - names):
        problems.add("base mismatch", f"{name} is not in {os.path.basename(path)}")
    print(f"spare_check: base {path}, {len(base)} spares, {sum(1 for row in base if row[4])} used")

    # Compare the worst distances with the base's unused spares, for the same registers
    points = spare_points([row[:4] for row in base if not row[4]], cells)
    before = worst_distances(registers, points, mix, size)
    print(f"spare_check: {'kind':<6} {'base_um':>8} {'now_um':>8}")
    grown = []
    for kind in mix:
        then = before[kind][0] if before[kind] else math.inf
        now = after[kind][0] if after and after[kind] else math.inf
        print(f"spare_check: {kind:<6} {then:>8.2f} {now:>8.2f}")
        if round(now, 2) > round(then, 2):
            grown.append((kind, then, now, after[kind] if after else None))
    for kind, then, now, worst in grown:
        where = f", {worst[1]} to {worst[2]}" if worst else ""
        print(f"spare_check: grown {kind} from {then:.2f} to {now:.2f} um{where}")
    print(f"spare_check: worst distance grown for {len(grown)} kinds"
          + (f" ({' '.join(kind for kind, *rest in grown)})" if grown else ""))


def write_table(path, source, layout, mix, islands, used=None):
    order = list(mix)
    rows = []
    for number, island in islands.items():
        for kind, name in island.items():
            master, place = layout.spares[name]
            x, y, orient = place or ("", "", "")
            rows.append((int(number), order.index(kind), [
                name, kind, master, number, f"{x:.3f}" if place else "", f"{y:.3f}" if place else "", orient,
                f"spare_i{number}_tie"] + ([] if used is None else ["yes" if name in used else "no"])))
    rows.sort(key=lambda row: row[:2])
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {os.path.basename(source)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(TABLE_COLUMNS + ([] if used is None else ["used"]))
        writer.writerows(row[2] for row in rows)
    print(f"spare_check: table of {len(rows)} spares in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["node", "top"], required=True)
    parser.add_argument("--mix", required=True, help="spare-cell mix of one island")
    parser.add_argument("--max-distance", type=float, required=True, help="um from any register to a spare of each kind")
    parser.add_argument("--table", help="CSV of every spare")
    parser.add_argument("--allow-used", action="store_true",
                        help="accept spares that a metal change connected, and measure to the unused ones")
    parser.add_argument("--mark-used", action="store_true", help="add a used column (yes or no) to the table")
    parser.add_argument("--base", help="an earlier table of this layout's spares, to compare the worst distances with")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    start = time.time()
    print(f"spare_check: {args.level} from {args.def_file}, mix {args.mix}, at most {args.max_distance:g} um"
          + (", used spares allowed" if args.allow_used else ""))

    # Read the mix, the cell LEFs, the base table and the DEF
    try:
        mix = read_mix(args.mix)
        spare_cells = read_lef(CELL_LEFS[0])
        cells = {}
        for path in CELL_LEFS:
            cells.update(read_lef(path))
        base = read_base(args.base, mix) if args.base else None
        if not os.path.isfile(args.def_file):
            raise CheckError(f"no DEF {args.def_file}")
        layout = Layout(args.def_file)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"spare_check: FAIL cannot check, {error}")
        return 1
    print(f"spare_check: {layout.design}, {layout.totals['COMPONENTS']} components, {layout.totals['NETS']} nets,"
          f" {len(layout.spares)} spares, read in {time.time() - start:.1f} s")

    problems = Problems()
    if layout.design != f"sic_{args.level}":
        problems.add("wrong level", f"the DEF is of {layout.design}, not sic_{args.level}")
    islands, used = check_spares(layout, mix, spare_cells, problems, args.allow_used)
    numbers = sorted(islands, key=int)
    print(f"spare_check: {len(islands)} islands" + (f", numbered {numbers[0]} to {numbers[-1]}" if numbers else ""))
    report_areas(layout, mix, islands, spare_cells, cells, args.level, problems)
    report_usage(mix, islands, used)

    # Measure from every register to the spares; with used spares allowed, to the unused ones
    counted = used if args.allow_used else {}
    registers = register_points(layout, cells, counted, problems)
    spares = [(name, kind, layout.spares[name][0], layout.spares[name][1])
              for island in islands.values() for kind, name in island.items() if name not in counted]
    worst = report_distances(registers, spare_points(spares, cells), mix, args.max_distance, problems, args.allow_used)
    if base is not None and registers:
        compare_base(base, args.base, layout, registers, cells, mix, worst, max(args.max_distance, 1.0), problems)
    if args.table:
        write_table(args.table, args.def_file, layout, mix, islands, used if args.mark_used else None)

    summary = problems.close()
    print(f"spare_check: done in {time.time() - start:.1f} s")
    if summary:
        print(f"spare_check: FAIL {summary}")
        return 1
    if args.allow_used:
        print(f"spare_check: PASS {len(islands)} islands of {len(mix)} kinds, {len(used)} spares used, every register"
              f" within {args.max_distance:g} um of an unused spare of each kind")
    else:
        print(f"spare_check: PASS {len(islands)} islands of {len(mix)} kinds, every register within"
              f" {args.max_distance:g} um of each kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
