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


def check_spares(layout, mix, spare_cells, problems):
    """Names, masters, islands and tie nets of the spares; returns the islands."""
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
    if not islands:
        problems.add("missing kind", f"no spare islands in the DEF, every kind missing ({' '.join(mix)})")
        return islands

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

        # Inputs on the tie net, outputs open
        for kind, name in island.items():
            cell = spare_cells.get(layout.spares[name][0])
            if cell is None:
                continue
            for pin in cell.inputs:
                nets = layout.pin_nets.get((name, pin), [])
                if nets != [tie]:
                    problems.add("spare input off its tie net",
                                 f"{name}/{pin} on {' '.join(nets) or 'no net'}, not {tie}")
            for pin in cell.outputs:
                if kind == "tielo":
                    continue
                for net in layout.pin_nets.get((name, pin), []):
                    if layout.net_pins.get(net, 2) > 1:
                        problems.add("connected spare output",
                                     f"{name}/{pin} on {net} with {layout.net_pins.get(net, 'special')} pins")
    return islands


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


def report_distances(layout, mix, islands, cells, limit, problems):
    registers = []
    for name, master, place in layout.registers:
        if place is None:
            problems.add("unplaced register", name)
        elif master in cells:
            registers.append((name, *centre(place, cells[master])))
    print(f"spare_check: {len(registers)} registers")
    if not registers:
        problems.add("no registers", "the DEF has no placed standard-cell flip-flop or latch")
        return

    print(f"spare_check: {'kind':<6} {'worst_um':>8}  register, nearest spare")
    size = max(limit, 1.0)
    for kind in mix:
        points = []
        for island in islands.values():
            name = island.get(kind)
            master, place = layout.spares[name] if name else (None, None)
            if place and master in cells:
                points.append((*centre(place, cells[master]), name))
        if not points:
            print(f"spare_check: {kind:<6} {'-':>8}  no spare of this kind")
            continue
        grid = Grid(points, size)
        worst = (-1.0, None, None)
        for name, x, y in registers:
            distance, spare = grid.nearest(x, y)
            if distance > worst[0]:
                worst = (distance, name, spare)
        print(f"spare_check: {kind:<6} {worst[0]:>8.2f}  {worst[1]}, {worst[2]}")
        if worst[0] > limit:
            problems.add("register too far",
                         f"{worst[1]} is {worst[0]:.2f} um from the nearest {kind} spare {worst[2]}, over {limit:g} um")


def write_table(path, source, layout, mix, islands):
    order = list(mix)
    rows = []
    for number, island in islands.items():
        for kind, name in island.items():
            master, place = layout.spares[name]
            x, y, orient = place or ("", "", "")
            rows.append((int(number), order.index(kind), [
                name, kind, master, number, f"{x:.3f}" if place else "", f"{y:.3f}" if place else "", orient,
                f"spare_i{number}_tie"]))
    rows.sort(key=lambda row: row[:2])
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {os.path.basename(source)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "kind", "master", "island", "x_um", "y_um", "orient", "tie_net"])
        writer.writerows(row[2] for row in rows)
    print(f"spare_check: table of {len(rows)} spares in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["node", "top"], required=True)
    parser.add_argument("--mix", required=True, help="spare-cell mix of one island")
    parser.add_argument("--max-distance", type=float, required=True, help="um from any register to a spare of each kind")
    parser.add_argument("--table", help="CSV of every spare")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    start = time.time()
    print(f"spare_check: {args.level} from {args.def_file}, mix {args.mix}, at most {args.max_distance:g} um")

    # Read the mix, the cell LEFs and the DEF
    try:
        mix = read_mix(args.mix)
        spare_cells = read_lef(CELL_LEFS[0])
        cells = {}
        for path in CELL_LEFS:
            cells.update(read_lef(path))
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
    islands = check_spares(layout, mix, spare_cells, problems)
    numbers = sorted(islands, key=int)
    print(f"spare_check: {len(islands)} islands" + (f", numbered {numbers[0]} to {numbers[-1]}" if numbers else ""))
    report_areas(layout, mix, islands, spare_cells, cells, args.level, problems)
    report_distances(layout, mix, islands, cells, args.max_distance, problems)
    if args.table:
        write_table(args.table, args.def_file, layout, mix, islands)

    summary = problems.close()
    print(f"spare_check: done in {time.time() - start:.1f} s")
    if summary:
        print(f"spare_check: FAIL {summary}")
        return 1
    print(f"spare_check: PASS {len(islands)} islands of {len(mix)} kinds, every register within"
          f" {args.max_distance:g} um of each kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
