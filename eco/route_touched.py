# Route only the ECO's nets, every other wire held
#
# The router rips up neighbours of a changed net, so the nets are routed in a scratch database
# read from the edited DEF, in which every other net is special: its wires become special
# wires, which the router keeps as fixed shapes. The new wires are then copied into the edited
# database, whose other wires were never touched.
import os
import re
import sys
import time

import odb
import openroad
from openroad import Design, Tech

start = time.time()
env = os.environ
edit_def = env["EDIT_DEF"]
held_def = env["HELD_DEF"]
step = env["STEP"]
edit_odb = env["EDIT_ODB"]
nets_file = env["NETS"]
out_odb = env["OUT_ODB"]
lefs = env["LEFS"].split()
top_layer = env.get("TOP_LAYER", "M4")
threads = int(env.get("ROUTE_THREADS", "8"))
reports = env["REPORTS"]


def say(text):
    print(f"route_touched: {text}", flush=True)


def fail(text):
    print(f"route_touched: FAIL {text}", flush=True)
    sys.exit(1)


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


touched = read_names(nets_file)
if not touched:
    fail(f"no nets in {nets_file}")

# Nets beside the new wires that the router must see as regular nets, since it keeps corner
# spacing to those alone. They keep their wires, and are copied back only if the router moved them.
context = read_names(env["CONTEXT"]) if os.path.exists(env.get("CONTEXT", "")) else set()
if context & touched:
    fail(f"nets both to route and held beside: {sorted(context & touched)[:5]}")

# ---------------------------------------------------------------- scratch database

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(edit_def if step == "hold" else held_def)
block = design.getBlock()
say(f"read {edit_def if step == 'hold' else held_def}: {len(block.getInsts())} instances, {len(block.getNets())} nets")

missing = sorted(name for name in touched if block.findNet(name) is None)
if missing:
    fail(f"nets not in the DEF: {missing[:5]}")

DECODER = odb.dbWireDecoder


def other_layer(via, layer):
    """The layer a path continues on after a via from a layer."""
    if via.getBottomLayer().getName() == layer.getName():
        return via.getTopLayer()
    return via.getBottomLayer()


# The decoder gives a patch's offsets only by reference, which the Python binding cannot
# return, so the patches of each net are read from a DEF of the same database, in order
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def def_patches(path, wanted=None):
    patches = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            if "RECT" in line and (wanted is None or name in wanted):
                patches.setdefault(name, []).extend(tuple(int(value) for value in match)
                                                    for match in RECT.findall(line))
    return patches


def wire_geometry(wire, patches):
    """Boxes and vias of a routed wire, as the DEF writer describes them."""
    decoder = DECODER()
    decoder.begin(wire)
    boxes = []
    vias = []
    points = {}
    layer = None
    width = 0
    previous = None
    patch = iter(patches)
    used = 0
    op = decoder.next()
    while op != DECODER.END_DECODE:
        if op == DECODER.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
        elif op == DECODER.JUNCTION:
            layer = decoder.getLayer()
            width = layer.getWidth()
            x, y = points[decoder.getJunctionValue()][:2]
            previous = (x, y, width // 2)
        elif op == DECODER.RULE:
            width = decoder.getRule().getWidth()
        elif op in (DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            x, y = points[decoder.getJunctionValue()][:2]
            previous = (x, y, width // 2)
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            if op == DECODER.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if previous is not None:
                x0, y0, e0 = previous
                half = width // 2
                if x0 == x and y0 == y:
                    pass
                elif x0 == x:
                    low, high = (y0, e0), (y, extension)
                    if y < y0:
                        low, high = high, low
                    boxes.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                elif y0 == y:
                    low, high = (x0, e0), (x, extension)
                    if x < x0:
                        low, high = high, low
                    boxes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                else:
                    raise RuntimeError(f"diagonal segment in {wire.getNet().getName()}")
            previous = (x, y, extension)
            points[decoder.getJunctionId()] = (x, y)
        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if op == DECODER.VIA else decoder.getTechVia()
            x, y = previous[:2]
            vias.append((via, x, y))
            layer = other_layer(via, layer)
            width = layer.getWidth()
            previous = (x, y, width // 2)
            points[decoder.getJunctionId()] = (x, y)
        elif op == DECODER.RECT:
            dx1, dy1, dx2, dy2 = next(patch)
            used += 1
            x, y = previous[:2]
            boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        op = decoder.next()
    if used != len(patches):
        raise RuntimeError(f"{wire.getNet().getName()} has {used} patches, its DEF {len(patches)}")
    return boxes, vias


def shape_set(wire, wire_patches):
    boxes, vias = wire_geometry(wire, wire_patches)
    return sorted([(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in boxes]
                  + [(via.getName(), x, y, 0, 0) for via, x, y in vias])


# Hold every other net as special wires
# The router crashes on nets made special in the same session, so the held design is written
# as a DEF and routed in a second session.
held = 0
held_shapes = 0
patches = def_patches(edit_def) if step == "hold" else {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getName() in context:
        continue
    wire = net.getWire()
    if wire is not None:
        boxes, vias = wire_geometry(wire, patches.get(net.getName(), []))
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in boxes:
            odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(special, via, x, y, "NONE")
        odb.dbWire_destroy(wire)
        held_shapes += len(boxes) + len(vias)
    net.setSpecial()
    held += 1
if step == "hold":
    say(f"{held} nets held as special wires ({held_shapes} shapes), {len(touched)} to route")
    design.evalTclString(f"write_def {held_def}")
    say(f"wrote {held_def} in {time.time() - start:.0f} s")
    sys.exit(0)
if held:
    fail(f"{held} nets of {held_def} are not special")
missing = sorted(name for name in context if block.findNet(name) is None or block.findNet(name).getWire() is None)
if missing:
    fail(f"nets beside the new wires without wires: {missing[:5]}")

# ---------------------------------------------------------------- route

context_patches = def_patches(held_def, context)
context_before = {name: shape_set(block.findNet(name).getWire(), context_patches.get(name, [])) for name in context}
say(f"{len(context)} nets beside the new wires kept as regular nets")

openroad.set_thread_count(threads)
design.evalTclString(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")

design.evalTclString(f"global_route -congestion_report_file {reports}/route_touched_congestion.rpt -verbose")
design.evalTclString(
    f"detailed_route -output_drc {reports}/route_touched_drc.rpt -verbose 1"
)
say(f"routed in {time.time() - start:.0f} s")
routed_def = os.path.join(os.path.dirname(out_odb), "7_scratch_routed.def")
design.evalTclString(f"write_def {routed_def}")
patches = def_patches(routed_def, touched | context)
moved = sorted(name for name in context
               if shape_set(block.findNet(name).getWire(), patches.get(name, [])) != context_before[name])
say(f"{len(moved)} of the nets beside the new wires were moved by the router: {' '.join(moved) or 'none'}")

unrouted = sorted(name for name in touched if block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    fail(f"nets left without wires: {unrouted}")

# ---------------------------------------------------------------- copy into the edited database

target_db = odb.dbDatabase.create()
odb.read_db(target_db, edit_odb)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def target_via(via, tech_via):
    if tech_via:
        found = target_tech.findVia(via.getName())
        if found is None:
            fail(f"tech via {via.getName()} missing from the edited database")
        return found
    found = target.findVia(via.getName())
    if found is None:
        found = odb.dbVia_copy(target, via)
    return found


def copy_wire(net):
    """Re-encode a routed net of the scratch database into the edited database."""
    destination = target.findNet(net.getName())
    if destination.getWire() is not None:
        if net.getName() not in context:
            fail(f"{net.getName()} already has a wire in the edited database")
        odb.dbWire_destroy(destination.getWire())
    decoder = DECODER()
    decoder.begin(net.getWire())
    wire = odb.dbWire_create(destination)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    patch = iter(patches.get(net.getName(), []))
    op = decoder.next()
    while op != DECODER.END_DECODE:
        if op == DECODER.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif op == DECODER.JUNCTION:
            encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
        elif op == DECODER.SHORT:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(decoder.getJunctionValue(), layer, decoder.getWireType())
        elif op == DECODER.VWIRE:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(decoder.getJunctionValue(), layer, decoder.getWireType())
        elif op == DECODER.POINT:
            encoder.addPoint(*decoder.getPoint())
        elif op == DECODER.POINT_EXT:
            encoder.addPoint(*decoder.getPoint_ext())
        elif op == DECODER.VIA:
            encoder.addVia(target_via(decoder.getVia(), False))
        elif op == DECODER.TECH_VIA:
            encoder.addTechVia(target_via(decoder.getTechVia(), True))
        elif op == DECODER.RECT:
            encoder.addRect(*next(patch))
        elif op == DECODER.ITERM:
            iterm = decoder.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == DECODER.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif op == DECODER.RULE:
            layer_rule = decoder.getRule()
            if layer_rule.getWidth() != layer_rule.getLayer().getWidth():
                fail(f"{net.getName()} has a rule wider than {layer_rule.getLayer().getName()}'s own width")
        op = decoder.next()
    encoder.end()
    return destination


# Copy each net's wire and compare its shapes with the scratch wire
layers_used = set()
copied = sorted(touched) + moved
for name in copied:
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    destination = copy_wire(net)
    shapes = shape_set(net.getWire(), patches.get(name, []))
    if shapes != shape_set(destination.getWire(), patches.get(name, [])):
        fail(f"the copy of {name} differs from its scratch route")
    layers_used.update(entry[0] for entry in shapes)
with open(os.path.join(os.path.dirname(out_odb), "7_routed_nets.txt"), "w") as handle:
    handle.write("# generated by eco/route_touched.py: nets whose wires the ECO routed\n")
    handle.write("".join(f"{name}\n" for name in copied))
say(f"wires copied for {len(copied)} nets, layers and vias used: {' '.join(sorted(layers_used))}")

odb.write_db(target_db, out_odb)
say(f"wrote {out_odb} in {time.time() - start:.0f} s")
