# =============================================================================
# check_layout_views.py : GDS and LEF read back against the pin order
# =============================================================================
"""usage: check_layout_views.py GDS LEF NETLIST PIN_ORDER TOP

Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import collections
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
# Distance along the edge (um) within which two views place a pin alike
PLACE_TOLERANCE = 0.005

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 6:
    sys.exit(__doc__)
gds_path, lef_path, netlist_path, order_path, top_name = sys.argv[1:]

# -----------------------------------------------------------------------------
# Cells that the netlist places
# -----------------------------------------------------------------------------

masters = collections.Counter()
with open(netlist_path) as netlist:
    text = netlist.read()
if not re.search(rf"^module {re.escape(top_name)}\b", text, re.M):
    stop(f"{netlist_path} has no module {top_name}")
for master in re.findall(r"^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+\S+\s*\(", text, re.M):
    masters[master] += 1
if not masters:
    stop(f"no kit cell or macro instance in {netlist_path}")

# -----------------------------------------------------------------------------
# GDS: top cell, kit cells and macros, pin labels
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    stop(f"GDS top cells are {tops}, expected {top_name} alone")
top = layout.cell(top_name)
to_um = layout.dbu

placed = collections.Counter(instance.cell.name for instance in top.each_inst())
for master, count in sorted(masters.items()):
    cell = layout.cell(master)
    if cell is None:
        fail(f"GDS has no cell {master}")
        continue
    if cell.bbox().empty():
        fail(f"GDS cell {master} is empty")
    if placed[master] != count:
        fail(f"GDS places {placed[master]} of {master}, the netlist {count}")
macro_masters = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
if not macro_masters:
    fail("the netlist places no SRAM macro")

labels = {}
pin_shapes = collections.defaultdict(list)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if info.datatype == LABEL_DATATYPE and shape.is_text():
            text_shape = shape.text
            labels.setdefault(text_shape.string, []).append(
                (info.layer, text_shape.x * to_um, text_shape.y * to_um))
        elif info.datatype == PIN_DATATYPE and (shape.is_box() or shape.is_polygon() or shape.is_path()):
            box = shape.bbox()
            pin_shapes[info.layer].append((box.left * to_um, box.bottom * to_um, box.right * to_um, box.top * to_um))


def inside(point, box):
    x, y = point
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


for name, places in sorted(labels.items()):
    for layer, x, y in places:
        if not any(inside((x, y), box) for box in pin_shapes[layer]):
            fail(f"GDS label {name} at ({x:.3f}, {y:.3f}) on layer {layer} lies on no pin shape")

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

with open(lef_path) as lef:
    lef_text = lef.read()
macro = re.search(rf"^MACRO {re.escape(top_name)}\s*$(.*?)^END {re.escape(top_name)}\s*$", lef_text, re.M | re.S)
if not macro:
    stop(f"{lef_path} has no MACRO {top_name}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
if not size:
    stop(f"{lef_path} gives {top_name} no SIZE")
lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *map(float, words[1:5])))
    if not rects:
        fail(f"LEF pin {name} has no shape")
    lef_pins[name] = rects

outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
bbox = top.bbox()
gds_outline = (bbox.left * to_um, bbox.bottom * to_um, bbox.right * to_um, bbox.top * to_um)
if any(abs(a - b) > 0.01 for a, b in zip(outline[2:], (gds_outline[2] - gds_outline[0], gds_outline[3] - gds_outline[1]))):
    fail(f"LEF size {outline[2]} x {outline[3]} differs from the GDS extent "
         f"{gds_outline[2] - gds_outline[0]:.3f} x {gds_outline[3] - gds_outline[1]:.3f}")

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------

order = {}
with open(order_path) as table:
    rows = [line.split() for line in table if line.strip() and not line.startswith("#")]
if not rows or rows[0] != ["edge", "index", "pin", "x_um", "y_um", "layer"]:
    stop(f"{order_path} has no title row")
for row in rows[1:]:
    if len(row) != 6 or row[0] not in ("west", "north", "east", "south"):
        stop(f"{order_path}: unparsed row {' '.join(row)}")
    order[row[2]] = (row[0], float(row[3]), float(row[4]), row[5])

# -----------------------------------------------------------------------------
# The three views against each other
# -----------------------------------------------------------------------------

gds_signals = set(labels) - SUPPLIES
lef_signals = set(lef_pins) - SUPPLIES
for name in sorted(lef_signals - gds_signals):
    fail(f"LEF pin {name} has no GDS label")
for name in sorted(gds_signals - lef_signals):
    fail(f"GDS label {name} is no LEF pin")
for name in sorted(set(order) - lef_signals):
    fail(f"pin order lists {name}, which the LEF lacks")
for name in sorted(lef_signals - set(order)):
    fail(f"LEF pin {name} is missing from the pin order")
for name in sorted(SUPPLIES):
    if name not in lef_pins:
        fail(f"LEF has no supply pin {name}")
    if name not in labels:
        fail(f"GDS has no supply label {name}")

layer_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name in sorted(set(order) & lef_signals & gds_signals):
    edge, x, y, layer = order[name]
    rects = lef_pins[name]
    if len(rects) != 1 or rects[0][0] != layer:
        fail(f"{name}: LEF shapes {rects}, pin order one on {layer}")
        continue
    _, left, bottom, right, top_edge = rects[0]
    centre = ((left + right) / 2, (bottom + top_edge) / 2)
    along = 1 if edge in ("west", "east") else 0
    if abs(centre[along] - (x, y)[along]) > PLACE_TOLERANCE:
        fail(f"{name}: LEF centre {centre[along]:.3f} um along the {edge} edge, pin order {(x, y)[along]:.3f}")
    found = [(gds_layer, gx, gy) for gds_layer, gx, gy in labels[name]]
    if len(found) != 1 or found[0][0] != layer_numbers.get(layer):
        fail(f"{name}: GDS labels {found}, expected one on {layer}")
    elif not inside(found[0][1:], rects[0][1:]):
        fail(f"{name}: GDS label at ({found[0][1]:.3f}, {found[0][2]:.3f}) is outside its LEF shape")

signals = len(lef_signals)
print(f"layout views: top {top_name}, {sum(placed.values())} instances of {len(placed)} cells in the GDS, "
      f"{sum(masters.values())} kit and macro instances in the netlist ({len(macro_masters)} macro masters); "
      f"{signals} signal pins in LEF, GDS and pin order")
if failures:
    print(f"LAYOUT-VIEWS FAIL: {len(failures)} faults")
    sys.exit(1)
print("LAYOUT-VIEWS PASS")
