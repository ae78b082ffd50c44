# Mask difference of two GDS files
import argparse
import collections
import csv
import io
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
COLUMNS = ["layer", "name", "base_shapes", "new_shapes", "changed", "changed_area_um2", "change_box_um", "verdict"]


class CompareError(Exception):
    pass


def kit_layers(folder):
    """Names of the kit's GDS layers by (layer, datatype), from its layer properties and DEF reader map."""
    properties = os.path.join(folder, "asap7.lyp")
    technology = os.path.join(folder, "asap7.lyt")
    names = {}
    try:
        for entry in ElementTree.parse(properties).iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source", ""))
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)$", entry.findtext("name", ""))
            if not source or not label:
                continue
            words = label.group(1).split()
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                name = " ".join(words[:-1]) + PURPOSES[words[-1].lower()]
            else:
                name = "_".join(words)
            names[(int(source.group(1)), int(source.group(2)))] = name

        # Fill the numbers that the properties leave unnamed, such as the die area, from the DEF reader's map
        text = ElementTree.parse(technology).findtext("reader-options/lefdef/layer-map", "")
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer map: {error}")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"no layers named in {properties}")
    return names


def read(path, top):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    cell = layout.cell(top)
    if cell is None:
        raise CompareError(f"{path} has no cell {top}")
    return layout, cell


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def flat_counts(layout, top):
    """Shapes of every layer once the top is flattened, by (layer, datatype)."""
    below = set(top.called_cells()) | {top.cell_index()}
    uses = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in below:
            continue
        for instance in layout.cell(index).each_inst():
            uses[instance.cell_index] = uses.get(instance.cell_index, 0) + uses[index] * instance.size()
    return {key: sum(layout.cell(index).shapes(layer).size() * times for index, times in uses.items())
            for key, layer in layer_indexes(layout).items()}


class Differences:
    """Where the two hierarchies differ, cell by cell and layer by layer.

    KLayout's LayoutDiff matches the cells by name and reports the shapes and instances that one
    side has and the other lacks. Only those places are then compared flat.
    """

    def __init__(self, base, base_top, new, new_top):
        self.layouts = {"base": base, "new": new}
        self.indexes = {"base": layer_indexes(base), "new": layer_indexes(new)}
        self.shapes = collections.defaultdict(list)
        self.instances = collections.defaultdict(list)
        self.memo = {}
        self.cell = None
        self.key = None

        # The reported objects live only as long as their callback, so each is copied
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_polygon_in_a_only = lambda polygon, properties: self.shapes[self.cell, self.key].append(polygon.dup())
        diff.on_polygon_in_b_only = lambda polygon, properties: self.shapes[self.cell, self.key].append(polygon.dup())
        diff.on_text_in_a_only = lambda text, properties: self.shapes[self.cell, self.key].append(mark(text))
        diff.on_text_in_b_only = lambda text, properties: self.shapes[self.cell, self.key].append(mark(text))
        diff.on_instance_in_a_only = lambda array, properties: self.instances[self.cell].append(("base", array.dup()))
        diff.on_instance_in_b_only = lambda array, properties: self.instances[self.cell].append(("new", array.dup()))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(base_top, new_top, flags)
        self.top = base_top.name

    def begin_cell(self, base_cell, new_cell):
        self.cell = base_cell.name

    def begin_layer(self, info, base_index, new_index):
        self.key = (info.layer, info.datatype)

    def area(self, key, name=None):
        """A region, in the cell's own coordinates, that holds every difference of a layer below the cell."""
        name = name or self.top
        if (name, key) in self.memo:
            return self.memo[name, key]
        region = db.Region()
        for shape in self.shapes.get((name, key), []):
            region.insert(shape)

        # Cover an instance that one side lacks by its extent on the layer
        for side, array in self.instances.get(name, []):
            index = self.indexes[side].get(key)
            if index is not None:
                box = array.bbox(self.layouts[side], index)
                if not box.empty():
                    region.insert(box)

        # Place the differences of each child at its instances
        base = self.layouts["base"]
        cell = base.cell(name)
        for child in cell.each_child_cell():
            child_name = base.cell(child).name
            if self.layouts["new"].cell(child_name) is None:
                continue
            inner = self.area(key, child_name)
            if inner.is_empty():
                continue
            for parent in base.cell(child).each_parent_inst():
                if parent.parent_cell_index() == cell.cell_index():
                    for trans in parent.child_inst().cell_inst.each_cplx_trans():
                        region.insert(inner.transformed(trans))
        self.memo[name, key] = region
        return region


def mark(text):
    """A tiny box at a text's origin, so that a text difference has an area to look in."""
    point = text.trans.disp
    return db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)


def flat_texts(layout, top, index, area):
    texts = collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            texts[text.string, text.x, text.y] += 1
        iterator.next()
    return texts


def compare_layer(sides, key, area):
    """The flat XOR of one layer within an area, and the texts that differ there."""
    regions = []
    texts = []
    for layout, top, indexes in sides:
        index = indexes.get(key)
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index, area, True)))
        texts.append(flat_texts(layout, top, index, area))
    xor = (regions[0] ^ regions[1]) & area
    moved = (texts[0] - texts[1]) + (texts[1] - texts[0])
    box = xor.bbox()
    for (_, x, y), _count in moved.items():
        box += db.Point(x, y)
    return xor, sum(moved.values()), box


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flattened below a top cell.")
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("new", help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", nargs="*", default=[], metavar="LAYER", help="layer names that may change, as the kit names them")
    parser.add_argument("--table", help="CSV of every layer")
    parser.add_argument("--name", nargs="*", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="names for layers the kit leaves unnamed, such as the DEF regions layer")
    parser.add_argument("--kit", default=None, help="the kit's KLayout folder (default $FLOW_HOME/platforms/asap7/KLayout)")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    start = time.time()
    print(f"mask_diff: {args.base} against {args.new}, top {args.top}, allowed to change: {' '.join(args.allowed) or 'none'}")

    # Read the layer map and both layouts
    try:
        folder = args.kit
        if folder is None:
            if not os.environ.get("FLOW_HOME"):
                raise CompareError("set FLOW_HOME or --kit to find the kit's layer map")
            folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
        names = kit_layers(folder)
        for entry in args.name:
            match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
            if not match:
                raise CompareError(f"--name {entry} is not LAYER/DATATYPE=NAME")
            key = (int(match.group(1)), int(match.group(2)))
            if key in names:
                raise CompareError(f"--name {entry}: the kit already names {key[0]}/{key[1]} {names[key]}")
            names[key] = match.group(3)
        known = {name.lower() for name in names.values()}
        strange = [name for name in args.allowed if name.lower() not in known]
        if strange:
            raise CompareError(f"no layer {', '.join(strange)} in the kit's map")
        base, base_top = read(args.base, args.top)
        new, new_top = read(args.new, args.top)
        if abs(base.dbu - new.dbu) > 1e-12:
            raise CompareError(f"database units differ, {base.dbu} and {new.dbu} um")
    except CompareError as error:
        print(f"mask_diff: FAIL cannot compare, {error}")
        return 1
    print(f"mask_diff: {len(names)} layers in the kit's map, read both in {time.time() - start:.1f} s "
          f"({base.cells()} and {new.cells()} cells)")

    # Count the flat shapes of every layer
    counts = (flat_counts(base, base_top), flat_counts(new, new_top))
    print(f"mask_diff: shapes counted in {time.time() - start:.1f} s")

    # Find the cells and layers that differ
    differences = Differences(base, base_top, new, new_top)
    print(f"mask_diff: hierarchies compared in {time.time() - start:.1f} s, "
          f"{len(differences.shapes)} cell layers and {len(differences.instances)} cells' instances differ")

    # Compare each layer flat where its hierarchy differs
    allowed = {name.lower() for name in args.allowed}
    sides = [(base, base_top, differences.indexes["base"]), (new, new_top, differences.indexes["new"])]
    rows = []
    unknown = []
    refused = []
    changed = []
    for key in sorted(set(counts[0]) | set(counts[1])):
        area = differences.area(key).merged()
        xor, texts, box = (db.Region(), 0, db.Box()) if area.is_empty() else compare_layer(sides, key, area)
        name = names.get(key)
        label = f"{key[0]}/{key[1]}"
        differs = not xor.is_empty() or texts > 0
        verdict = "ok"
        if name is None:
            verdict = "unknown layer"
            unknown.append(label)
        elif differs and name.lower() not in allowed:
            verdict = "not allowed"
            refused.append(f"{name} {label}")
        if differs:
            changed.append(name or label)
        extent = "" if box.empty() else " ".join(f"{value * base.dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))
        rows.append([label, name or "unknown", counts[0].get(key, 0), counts[1].get(key, 0),
                     (f"yes ({texts} texts)" if texts else "yes") if differs else "no",
                     f"{xor.area() * base.dbu ** 2:.6f}" if differs else "", extent, verdict])
    print(f"mask_diff: layers compared in {time.time() - start:.1f} s")

    # Report every layer
    widths = [max(len(str(row[column])) for row in rows + [COLUMNS]) for column in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("mask_diff: " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if unknown or refused:
        problems = []
        if refused:
            problems.append(f"{len(refused)} layers changed that may not ({', '.join(refused)})")
        if unknown:
            problems.append(f"{len(unknown)} layers not in the kit's map ({', '.join(unknown)})")
        verdict = f"FAIL {', '.join(problems)}"
    else:
        verdict = f"PASS {len(rows)} layers, {len(changed)} changed ({' '.join(changed) or 'none'}), each allowed"
    if args.table:
        text = io.StringIO()
        text.write(f"# generated by scripts/mask_diff.py from {os.path.basename(args.base)} and "
                   f"{os.path.basename(args.new)}, top {args.top}, allowed to change: {' '.join(args.allowed) or 'none'}\n")
        writer = csv.writer(text, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
        text.write(f"# mask_diff: {verdict}\n")
        with open(args.table, "w") as handle:
            handle.write(text.getvalue())
        print(f"mask_diff: table of {len(rows)} layers in {args.table}")
    print(f"mask_diff: done in {time.time() - start:.1f} s")
    print(f"mask_diff: {verdict}")
    return 1 if unknown or refused else 0


if __name__ == "__main__":
    sys.exit(main())
