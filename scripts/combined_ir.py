# ============================================================================
# combined_ir.py              Static IR drop of both levels in one solve
# ============================================================================
#
# Run with OpenROAD's Python: openroad -python -no_splash -exit combined_ir.py
# Settings come from the environment (see the Makefile target combined-ir).

import csv
import json
import math
import os
import re
import sys

import numpy
import odb

import ir_map


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} is not set")
    return value


def fail(message):
    print(f"combined_ir: FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


# ---------------------------------------------------------------- settings
tech_lef     = setting("IR_TECH_LEF")
cell_lefs    = setting("IR_CELL_LEFS").split()
slice_lef    = setting("IR_SLICE_LEF")
top_def      = setting("IR_TOP_DEF")
slice_def    = setting("IR_SLICE_DEF")
top_report   = setting("IR_TOP_REPORT")
slice_report = setting("IR_SLICE_REPORT")
out_dir      = setting("IR_OUT")
scale        = float(setting("IR_SCALE", "1.25"))
supply_v     = float(setting("IR_SUPPLY_V", "1.2"))
limit_mv     = float(setting("IR_LIMIT_MV", "24.0"))
tap_count    = int(setting("IR_TAP_COUNT", "10"))
tap_w_um     = float(setting("IR_TAP_WIDTH_UM", "60"))
tap_h_um     = float(setting("IR_TAP_HEIGHT_UM", "30"))
bucket_um    = float(setting("IR_LOAD_STEP_UM", "10"))
tile_um      = float(setting("IR_MAP_TILE_UM", "20"))
estimate     = setting("IR_ESTIMATE", "0") == "1"

for path in [tech_lef, slice_lef, top_def, slice_def, top_report, slice_report] + cell_lefs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

os.makedirs(out_dir, exist_ok=True)
nets = {"VDD": "POWER", "VSS": "GROUND"}


# ---------------------------------------------------------------- powers
# Each level draws the virus power of its own sign-off power check, total
# and SRAM share (checks.power.figures in report.json, in mW). A figure from
# a power check that did not pass is refused.
def report_power(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    check = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check is {check.get('status')!r}, not a pass")
    figures = []
    for name in ("power_mw", "macro_power_mw"):
        try:
            value = check["figures"][name]["value"]
        except (KeyError, TypeError):
            fail(f"{path} has no checks.power.figures.{name}.value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) \
                or not math.isfinite(value) or value < 0:
            fail(f"{path}: checks.power.figures.{name}.value is {value!r}, not a power in mW")
        figures.append(value * 1e-3)
    total, macro = figures
    if total <= 0 or macro > total:
        fail(f"{path}: power {total * 1e3} mW with {macro * 1e3} mW in macros")
    notes = check.get("notes", [])
    if not isinstance(notes, list):
        fail(f"{path}: checks.power.notes is not a list")
    return report.get("top"), total, macro, notes


top_design, top_w, top_mac_w, top_notes = report_power(top_report)
slice_design, slice_w, slice_mac_w, _ = report_power(slice_report)


# The top's power check counts each copy of the slice either with the power
# of the slice's own sign-off run, inside its macro share, or, where it
# finds no such run, with what the slice's Liberty states (nothing). The
# solve draws the slices' currents from the slice's own report, so their
# share leaves the top's figures here. A note that says neither stops it.
def slice_counted(notes):
    counted = None
    for note in notes:
        found = re.fullmatch(rf"each {re.escape(slice_design)} counts with the ([0-9.]+) mW of its own run",
                             str(note))
        if found:
            counted = float(found.group(1)) * 1e-3
            if abs(counted - slice_w) > 0.006e-3:
                fail(f"{top_report}: the top counts each {slice_design} with {counted * 1e3:.2f} mW, "
                     f"and the slice's report gives {slice_w * 1e3:.4f} mW")
            return True
        if re.match(rf"the power of {re.escape(slice_design)} is only what Liberty", str(note)):
            counted = False
    if counted is None:
        fail(f"{top_report}: no note of the power check says how {slice_design} was counted")
    return False


top_counts_slices = slice_counted(top_notes)
power_notes = []


# The report's power/instances.tsv must list exactly the instances of the
# DEF, so that the power is that of the layout being solved. A trial layout
# that has no sign-off run of its own can borrow another's power with
# IR_ESTIMATE=1, and its figures are then marked as estimates.
notes = []


def check_instances(report_path, block):
    table = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    if not os.path.isfile(table):
        fail(f"missing {table}")
    with open(table) as source:
        names = [line.split("\t", 1)[0] for line in source if line.strip()]
    if not names or names[0] != "instance":
        fail(f"{table} has no instance column")
    listed = {name.replace("\\", "") for name in names[1:]}
    placed = {inst.getName().replace("\\", "") for inst in block.getInsts()}
    if listed != placed:
        example = sorted(listed ^ placed)[:3]
        message = (f"{table} lists {len(listed)} instances and {block.getName()} has {len(placed)}, "
                   f"{len(listed - placed)} only in the report and {len(placed - listed)} only in the DEF "
                   f"(for example {example})")
        if not estimate:
            fail(message)
        notes.append(f"estimate: {message}")


# ---------------------------------------------------------------- databases
def load(def_path, lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        fail(f"cannot read {def_path}")
    return db, chip.getBlock()


top_db, top_block = load(top_def, cell_lefs + [slice_lef])
slice_db, slice_block = load(slice_def, cell_lefs)
tech = top_db.getTech()
dbu = top_block.getDbUnitsPerMicron()
if slice_block.getDbUnitsPerMicron() != dbu:
    fail("the two DEFs use different database units")
for report_path, design, block in ((top_report, top_design, top_block),
                                   (slice_report, slice_design, slice_block)):
    if design != block.getName():
        fail(f"{report_path} is the report of {design!r}, and the DEF holds {block.getName()}")
    check_instances(report_path, block)

# The slices' share leaves the top's total and macro figures.
slice_copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == slice_design)
if slice_copies == 0:
    fail(f"{top_def} places no {slice_design}")
if top_counts_slices:
    share = slice_copies * slice_w
    if top_w - share <= 0 or top_mac_w - share < -0.05e-3:
        fail(f"{top_report}: {top_w * 1e3:.2f} mW with {top_mac_w * 1e3:.3f} mW in macros cannot hold "
             f"{slice_copies} copies of {slice_w * 1e3:.2f} mW")
    top_w -= share
    top_mac_w = max(top_mac_w - share, 0.0)
    power_notes.append(f"the top's report counts {slice_copies} copies of {slice_design} at "
                       f"{slice_w * 1e3:.2f} mW, taken out of its figures")

sheet = {}
cut_r = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        sheet[layer.getName()] = layer.getResistance()
    elif layer.getType() == "CUT":
        cut_r[layer.getName()] = layer.getResistance()

routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
level_of = {name: index for index, name in enumerate(routing)}


# ---------------------------------------------------------------- transforms
# Slice coordinates go to the top through the instance's placement
def orient_function(inst):
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    x0, y0 = inst.getLocation()
    orient = inst.getOrient()
    table = {
        "R0":   lambda x, y: (x0 + x, y0 + y),
        "MX":   lambda x, y: (x0 + x, y0 + height - y),
        "MY":   lambda x, y: (x0 + width - x, y0 + y),
        "R180": lambda x, y: (x0 + width - x, y0 + height - y),
    }
    if orient not in table:
        fail(f"{inst.getName()} has orientation {orient}, which the solve does not map")
    return table[orient]


def identity(x, y):
    return (x, y)


# ---------------------------------------------------------------- shapes
# A wire is (net, layer, xlo, ylo, xhi, yhi) in top database units
wires = []
vias = []      # (net, x, y, bottom layer, top layer, resistance)
owners = []    # copy name of each wire, for the report


def via_cuts(sbox):
    if sbox.getTechVia() is not None:
        boxes = sbox.getTechVia().getBoxes()
    else:
        boxes = sbox.getBlockVia().getBoxes()
    layers = {}
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None:
            continue
        layers.setdefault(layer.getType(), []).append(box)
    cuts = layers.get("CUT", [])
    metals = sorted({box.getTechLayer().getName() for box in layers.get("ROUTING", [])},
                    key=lambda name: level_of[name])
    if not cuts or len(metals) != 2:
        return None
    resistance = cut_r.get(cuts[0].getTechLayer().getName(), 0.0) / len(cuts)
    return metals[0], metals[1], resistance


def collect(block, transform, owner):
    for net in block.getNets():
        name = net.getName()
        if name not in nets or net.getSigType() != nets[name]:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    cut = via_cuts(sbox)
                    if cut is None:
                        fail(f"unreadable via in {name} of {owner}")
                    x, y = transform(*sbox.getViaXY())
                    vias.append((name, x, y, cut[0], cut[1], cut[2]))
                else:
                    layer = sbox.getTechLayer().getName()
                    xa, ya = transform(sbox.xMin(), sbox.yMin())
                    xb, yb = transform(sbox.xMax(), sbox.yMax())
                    wires.append((name, layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
                    owners.append(owner)


collect(top_block, identity, "top")
slices = [inst for inst in top_block.getInsts() if inst.getMaster().getName() == slice_block.getName()]
if len(slices) != 4:
    fail(f"expected four slice copies at the top, found {len(slices)}")
for inst in slices:
    collect(slice_block, orient_function(inst), inst.getName())

print(f"combined_ir: {len(wires)} wires, {len(vias)} vias, {len(slices)} slice copies")


# ---------------------------------------------------------------- spatial index
# Wires per net and layer in square buckets, to find the wire under a point
BUCKET = int(50 * dbu)
index = {}
for number, (net, layer, xlo, ylo, xhi, yhi) in enumerate(wires):
    for bx in range(xlo // BUCKET, xhi // BUCKET + 1):
        for by in range(ylo // BUCKET, yhi // BUCKET + 1):
            index.setdefault((net, layer, bx, by), []).append(number)


def wires_at(net, layer, x, y):
    found = []
    for number in index.get((net, layer, x // BUCKET, y // BUCKET), []):
        _, _, xlo, ylo, xhi, yhi = wires[number]
        if xlo <= x <= xhi and ylo <= y <= yhi:
            found.append(number)
    return found


# ---------------------------------------------------------------- nodes
# Each wire keeps the positions along its axis where something joins it.
# Points closer than half a micron share a node.
points = [dict() for _ in wires]
node_count = 0
node_xy = []
node_net = []


def new_node(net, x, y):
    global node_count
    node_xy.append((x, y))
    node_net.append(net)
    node_count += 1
    return node_count - 1


def axis_position(number, x, y):
    _, _, xlo, ylo, xhi, yhi = wires[number]
    return x if (xhi - xlo) >= (yhi - ylo) else y


SNAP = max(1, int(0.5 * dbu))


def attach(number, x, y, node=None):
    position = axis_position(number, x, y) // SNAP
    table = points[number]
    if position in table:
        existing = table[position]
        if node is not None and node != existing:
            joins.append((existing, node))
        return existing
    if node is None:
        node = new_node(wires[number][0], x, y)
    table[position] = node
    return node


joins = []       # node pairs that are one node
resistors = []   # (node a, node b, ohms)

# Vias join the wires above and below. The cuts of a stacked via meet on
# landing pads that no wire holds, and the bottom pad of a stack that lands
# on no wire and on no other via is a macro supply pin.
pads = {}
pad_below = set()
pad_above = set()


def via_end(net, layer, x, y):
    found = wires_at(net, layer, x, y)
    if found:
        node = attach(found[0], x, y)
        for number in found[1:]:
            attach(number, x, y, node)
        return node, None
    key = (net, layer, x, y)
    if key not in pads:
        pads[key] = new_node(net, x, y)
    return pads[key], key


for net, x, y, bottom, top, resistance in vias:
    top_node, top_pad = via_end(net, top, x, y)
    bottom_node, bottom_pad = via_end(net, bottom, x, y)
    if top_pad is not None:
        pad_above.add(top_pad)
    if bottom_pad is not None:
        pad_below.add(bottom_pad)
    resistors.append((top_node, bottom_node, max(resistance, 1e-4)))

macro_points = [(key[0], pads[key], key[2], key[3]) for key in pad_below - pad_above]

# Overlapping wires of one net and layer meet at the centre of their overlap
for (net, layer, bx, by), members in index.items():
    for i in range(len(members)):
        a = wires[members[i]]
        for j in range(i + 1, len(members)):
            b = wires[members[j]]
            xlo, ylo = max(a[2], b[2]), max(a[3], b[3])
            xhi, yhi = min(a[4], b[4]), min(a[5], b[5])
            if xlo > xhi or ylo > yhi:
                continue
            cx, cy = (xlo + xhi) // 2, (ylo + yhi) // 2
            if cx // BUCKET != bx or cy // BUCKET != by:
                continue
            node = attach(members[i], cx, cy)
            attach(members[j], cx, cy, node)


# ---------------------------------------------------------------- loads
# Cell current goes to the Metal1 rail of each net at the cell's centre,
# gathered in steps along the rail; macro current to the vias that land on
# its pins.
loads = {}       # node -> amperes drawn
rail_layer = routing[0]


def add_load(node, amperes):
    loads[node] = loads.get(node, 0.0) + amperes


def cell_loads(block, transform, total_w, macro_w, owner):
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == slice_block.getName():
            continue
        if master.isBlock():
            macros.append(inst)
        elif master.isCore() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append(inst)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    if cell_area <= 0:
        fail(f"{owner} has no cells")
    cell_a = (total_w - macro_w) * scale / supply_v
    unplaced = 0.0
    for inst in cells:
        master = inst.getMaster()
        share = cell_a * master.getWidth() * master.getHeight() / cell_area
        box = inst.getBBox()
        xa, ya = transform(box.xMin(), box.yMin())
        xb, yb = transform(box.xMax(), box.yMax())
        cx = (xa + xb) // 2
        step = int(bucket_um * dbu)
        cx = (cx // step) * step + step // 2
        for net in nets:
            node = None
            for y in (min(ya, yb), max(ya, yb)):
                found = wires_at(net, rail_layer, cx, y)
                if found:
                    node = attach(found[0], cx, y)
                    break
            if node is None:
                unplaced += share
            else:
                add_load(node, share)
    macro_a = macro_w * scale / supply_v
    for inst in macros:
        box = inst.getBBox()
        xa, ya = transform(box.xMin(), box.yMin())
        xb, yb = transform(box.xMax(), box.yMax())
        for net in nets:
            inside = [node for n, node, x, y in macro_points
                      if n == net and min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb)]
            if not inside:
                fail(f"macro {owner}/{inst.getName()} has no {net} via on its pins")
            for node in inside:
                add_load(node, macro_a / len(macros) / len(inside))
    return len(cells), len(macros), unplaced


lost = 0.0
counts = []
cells, macros, unplaced = cell_loads(top_block, identity, top_w, top_mac_w, "top")
counts.append(("top", cells, macros))
lost += unplaced
for inst in slices:
    cells, macros, unplaced = cell_loads(slice_block, orient_function(inst), slice_w, slice_mac_w,
                                         inst.getName())
    counts.append((inst.getName(), cells, macros))
    lost += unplaced

total_a = (top_w + 4 * slice_w) * scale / supply_v
if lost > 1e-3 * total_a:
    fail(f"{lost * 1e3:.3f} mA of cell current finds no rail")

# ---------------------------------------------------------------- sources
# The taps attach their points before the wires are cut into segments, so
# that each tap point is a node of its plate's resistor chain.
# The chip's via arrays on the centreline; array k carries VDD for even k
die = top_block.getDieArea()
die_w = die.dx()
die_h = die.dy()
top_metal = routing[-2] if routing[-1] == "TopMetal2" else routing[-1]
sources = {}
for k in range(tap_count):
    net = "VDD" if k % 2 == 0 else "VSS"
    cx = die.xMin() + (k + 0.5) * die_w / tap_count
    cy = die.yMin() + die_h / 2
    grid = int(5 * dbu)
    hits = 0
    for gx in numpy.arange(cx - tap_w_um * dbu / 2, cx + tap_w_um * dbu / 2 + 1, grid):
        for gy in numpy.arange(cy - tap_h_um * dbu / 2, cy + tap_h_um * dbu / 2 + 1, grid):
            found = wires_at(net, top_metal, int(gx), int(gy))
            if found:
                node = attach(found[0], int(gx), int(gy))
                sources[node] = k
                hits += 1
            for other in wires_at("VSS" if net == "VDD" else "VDD", top_metal, int(gx), int(gy)):
                fail(f"tap {k} ({net}) lies over {top_metal} of the other net")
    if hits == 0:
        fail(f"tap {k} ({net}) lands on no {top_metal} of its net")


# ---------------------------------------------------------------- wire segments
for number, table in enumerate(points):
    if len(table) < 2:
        continue
    net, layer, xlo, ylo, xhi, yhi = wires[number]
    width = min(xhi - xlo, yhi - ylo) / dbu
    order = sorted(table.items())
    for (pa, na), (pb, nb) in zip(order, order[1:]):
        length = (pb - pa) * SNAP / dbu
        resistors.append((na, nb, max(sheet[layer] * length / width, 1e-4)))

# Every tap must join at least one resistor, or it feeds nothing
tap_joined = [False] * tap_count
for a, b, _ in resistors:
    for node in (a, b):
        if node in sources:
            tap_joined[sources[node]] = True
for k in range(tap_count):
    if not tap_joined[k]:
        fail(f"tap {k} joins no wire segment of its plate")


# ---------------------------------------------------------------- solve
# Union the joined nodes, then conjugate gradients on the drop from the
# tap voltage, with the taps held at zero drop.
parent = list(range(node_count))


def find(a):
    while parent[a] != a:
        parent[a] = parent[parent[a]]
        a = parent[a]
    return a


for a, b in joins:
    ra, rb = find(a), find(b)
    if ra != rb:
        parent[ra] = rb

root = numpy.array([find(a) for a in range(node_count)])
edges = numpy.array([(root[a], root[b], 1.0 / r) for a, b, r in resistors if root[a] != root[b]])
head = edges[:, 0].astype(numpy.int64)
tail = edges[:, 1].astype(numpy.int64)
conductance = edges[:, 2]
current = numpy.zeros(node_count)
for node, amperes in loads.items():
    current[root[node]] += amperes
fixed = numpy.zeros(node_count, dtype=bool)
for node in sources:
    fixed[root[node]] = True

# Nodes that no tap reaches must carry no load
group = list(range(node_count))


def find_group(a):
    while group[a] != a:
        group[a] = group[group[a]]
        a = group[a]
    return a


for a, b in zip(head.tolist(), tail.tolist()):
    ra, rb = find_group(a), find_group(b)
    if ra != rb:
        group[ra] = rb
component = numpy.array([find_group(a) for a in range(node_count)])
fed = numpy.zeros(node_count, dtype=bool)
fed[numpy.unique(component[fixed])] = True
fed = fed[component]
floating = current[~fed].sum()
if floating > 1e-6 * total_a:
    fail(f"{floating * 1e3:.3f} mA of load hangs on wires that no tap reaches")

active = fed & ~fixed
keep = active[head] | active[tail]
head, tail, conductance = head[keep], tail[keep], conductance[keep]
diagonal = numpy.bincount(head, conductance, node_count) + numpy.bincount(tail, conductance, node_count)
both = active[head] & active[tail]
h2, t2, g2 = head[both], tail[both], conductance[both]


def apply(vector):
    result = diagonal * vector
    result -= numpy.bincount(h2, g2 * vector[t2], node_count)
    result -= numpy.bincount(t2, g2 * vector[h2], node_count)
    result[~active] = 0.0
    return result


rhs = numpy.where(active, current, 0.0)
drop = numpy.zeros(node_count)
residual = rhs.copy()
precondition = numpy.where(active, 1.0 / numpy.maximum(diagonal, 1e-30), 0.0)
z = precondition * residual
direction = z.copy()
rz = residual @ z
norm = math.sqrt(rhs @ rhs)
iteration = 0
limit_iterations = int(setting("IR_MAX_ITERATIONS", "200000"))
while iteration < limit_iterations:
    product = apply(direction)
    alpha = rz / (direction @ product)
    drop += alpha * direction
    residual -= alpha * product
    if math.sqrt(residual @ residual) <= 1e-10 * norm:
        break
    z = precondition * residual
    rz_next = residual @ z
    direction = z + (rz_next / rz) * direction
    rz = rz_next
    iteration += 1
else:
    fail(f"the solve did not converge in {limit_iterations} iterations")

drop_mv = drop * 1e3
node_drop = drop_mv[root]
xy = numpy.array(node_xy, dtype=float) / dbu
net_of = numpy.array([1 if net == "VSS" else 0 for net in node_net])
rails = (("VDD", 0), ("VSS", 1))


# ---------------------------------------------------------------- regions
def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


slice_boxes = [(inst.getName(), box_um(inst.getBBox())) for inst in slices]
regions = []
in_slice = numpy.zeros(node_count, dtype=bool)
for name, (x1, y1, x2, y2) in slice_boxes:
    inside = (xy[:, 0] >= x1) & (xy[:, 0] <= x2) & (xy[:, 1] >= y1) & (xy[:, 1] <= y2)
    in_slice |= inside
    regions.append((name, inside))
regions = [("chip", numpy.ones(node_count, dtype=bool)), ("top", ~in_slice)] + regions

worst = {}
worst_rows = []
for rail, code in rails:
    rail_mask = (net_of == code) & fed[root]
    for region, inside in regions:
        mask = rail_mask & inside
        if not mask.any():
            continue
        at = numpy.argmax(numpy.where(mask, node_drop, -1.0))
        worst_rows.append((rail, region, node_drop[at], xy[at, 0], xy[at, 1]))
        if region == "chip":
            worst[rail] = (node_drop[at], xy[at, 0], xy[at, 1])

# Current that each array delivers, from the conductances into its nodes
source_tap = {}
for node, k in sources.items():
    source_tap[root[node]] = k
tap_current = [0.0] * tap_count
for a, b, g in zip(head.tolist(), tail.tolist(), conductance.tolist()):
    for end, other in ((a, b), (b, a)):
        if fixed[end] and not fixed[other] and end in source_tap:
            tap_current[source_tap[end]] += g * drop[other]
arrays = []
for k in range(tap_count):
    cx = (die.xMin() + (k + 0.5) * die_w / tap_count) / dbu
    cy = (die.yMin() + die_h / 2) / dbu
    arrays.append((k, "VDD" if k % 2 == 0 else "VSS", cx, cy, tap_current[k]))

# ---------------------------------------------------------------- report
verdict = all(value[0] <= limit_mv for value in worst.values())
lines = []
lines.append(f"combined IR drop at {scale} times the virus power, {supply_v} V supply")
lines.append(f"power from sign-off (mW): top {top_w * 1e3:.2f} (SRAM {top_mac_w * 1e3:.3f}), "
             f"each slice {slice_w * 1e3:.2f} (SRAM {slice_mac_w * 1e3:.2f})")
lines.append(f"  top   {top_report}")
lines.append(f"  slice {slice_report}")
lines.extend(f"  {note}" for note in power_notes)
lines.append(f"network: {node_count} nodes, {len(h2)} resistors, {len(sources)} tap nodes, {iteration} iterations")
for owner, cells, macros in counts:
    lines.append(f"  {owner:10s} {cells:7d} cells {macros:3d} macros")
for rail, region, value, x, y in worst_rows:
    if region == "chip":
        lines.append(f"{rail} worst {value:.2f} mV at ({x:.1f}, {y:.1f}) um")
    else:
        lines.append(f"  {rail} in {region:10s} {value:.2f} mV")
for k, net, cx, cy, amperes in arrays:
    lines.append(f"  tap {k} ({net}) delivers {amperes * 1e3:.1f} mA")
lines.extend(notes)
lines.append(f"limit {limit_mv:.1f} mV per rail: {'PASS' if verdict else 'FAIL'}"
             + (" (estimate)" if notes else ""))
with open(os.path.join(out_dir, "combined_ir.rpt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

# ---------------------------------------------------------------- tables
with open(os.path.join(out_dir, "combined_ir_drops.csv"), "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["rail", "region", "worst_mv", "x_um", "y_um", "limit_mv"])
    for rail, region, value, x, y in worst_rows:
        writer.writerow([rail, region, f"{value:.3f}", f"{x:.2f}", f"{y:.2f}", f"{limit_mv:g}"])

with open(os.path.join(out_dir, "combined_ir_arrays.csv"), "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["array", "net", "x_um", "y_um", "current_ma"])
    for k, net, cx, cy, amperes in arrays:
        writer.writerow([k, net, f"{cx:.2f}", f"{cy:.2f}", f"{amperes * 1e3:.2f}"])

# Worst drop of each rail in square tiles; a tile without a node of the
# rail is left empty.
columns = int(math.ceil(die_w / dbu / tile_um))
rows = int(math.ceil(die_h / dbu / tile_um))
tiles = {}
for rail, code in rails:
    mask = (net_of == code) & fed[root]
    grid = numpy.full((rows, columns), -1.0)
    tx = numpy.clip(((xy[mask, 0] - die.xMin() / dbu) / tile_um).astype(int), 0, columns - 1)
    ty = numpy.clip(((xy[mask, 1] - die.yMin() / dbu) / tile_um).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (ty, tx), node_drop[mask])
    tiles[rail] = grid

with open(os.path.join(out_dir, "combined_ir_tiles.csv"), "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["x_um", "y_um", "vdd_mv", "vss_mv"])
    for row in range(rows):
        for column in range(columns):
            values = [tiles[rail][row, column] for rail, _ in rails]
            if max(values) < 0:
                continue
            writer.writerow([f"{die.xMin() / dbu + (column + 0.5) * tile_um:.1f}",
                             f"{die.yMin() / dbu + (row + 0.5) * tile_um:.1f}"]
                            + [f"{value:.3f}" if value >= 0 else "" for value in values])

# ---------------------------------------------------------------- maps
half_w = tap_w_um / 2
half_h = tap_h_um / 2
marks = [(f"{net} {k}", net, (cx - half_w, cy - half_h, cx + half_w, cy + half_h))
         for k, net, cx, cy, _ in arrays]
for rail, _ in rails:
    value, x, y = worst[rail]
    title = (f"{rail} drop at {scale:g} x virus power: worst {value:.2f} mV at "
             f"({x:.1f}, {y:.1f}) um, limit {limit_mv:g} mV")
    ir_map.rail_map(os.path.join(out_dir, f"combined_ir_{rail.lower()}.png"), title, tiles[rail],
                    (die.xMin() / dbu, die.yMin() / dbu), tile_um, limit_mv, slice_boxes, marks, (x, y), rail)

# OpenROAD's Python turns sys.exit into a failing exit status, so the
# verdict leaves through os._exit once the output is flushed.
sys.stdout.flush()
sys.stderr.flush()
os._exit(0 if verdict else 1)
