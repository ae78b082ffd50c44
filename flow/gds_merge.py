# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the ASAP7 cell layouts and hardened blocks into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs beyond the kit's cell libraries")
parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS",
                    help="hardened block whose layout replaces its LEF abstract")
parser.add_argument("--empty", default="fake.*", help="cells allowed to have no layout")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Take the kit's reader settings and layer map, with every LEF named by its full path
# The technology file lists its LEF relative to the DEF's folder, which would drop the vias
# of a DEF written elsewhere, so the list is replaced here.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Read the routed DEF
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Empty the cells that the LEF abstracts filled, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell layouts
for vt in ("L", "R", "SL"):
    path = os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(path)
    print(f"gds: merged {path}")

# Fill each hardened block from its own GDS
# The block's standard cells map onto the kit's by name, so their layout is not read twice.
# Every other cell of the block (its vias and memories) is copied under a name of its own.
def copy_block(name, path):
    target = layout.cell(name)
    if target is None:
        return f"the DEF places no {name}"
    if not os.path.isfile(path):
        return f"no layout {path} for {name}"
    source = db.Layout()
    source.read(path)
    block = source.cell(name)
    if block is None:
        return f"{path} has no cell {name}"
    if abs(source.dbu - layout.dbu) > 1e-12:
        return f"{path} has a database unit of {source.dbu}, the DEF {layout.dbu}"
    mapped = {block.cell_index(): target.cell_index()}
    shared = set()
    for index in block.called_cells():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty() and not cell.name.startswith("VIA"):
            mapped[index] = existing.cell_index()
            shared.add(index)
        else:
            unique = cell.name
            while layout.cell(unique) is not None:
                unique = f"{name}_{unique}"
            mapped[index] = layout.create_cell(unique).cell_index()
    for index, target_index in mapped.items():
        if index in shared:
            continue
        cell = source.cell(index)
        copy = layout.cell(target_index)
        copy.copy_shapes(cell)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            copy.insert(array)
    print(f"gds: {name} from {path}, {len(shared)} standard cells shared, {len(mapped) - len(shared) - 1} cells copied")
    return None


errors = 0
for entry in args.block:
    name, _, path = entry.partition("=")
    problem = copy_block(name, path)
    if problem:
        print(f"gds: error: {problem}")
        errors += 1

# Copy the top and what it uses into a clean layout
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

# Check that only the allowed macros are left without layout
# The fake memories ship a LEF and a Liberty view but no layout, so they stay empty cells
# (black boxes) that keep their name, origin and orientation.
allowed = re.compile(args.empty)
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

# Write without time stamps
# KLayout otherwise stamps the library and every cell with the time of writing, so two builds
# of the same DEF would give different files.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(args.out, save_options)
print(f"gds: wrote {args.out}, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
