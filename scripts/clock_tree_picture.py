# =============================================================================
# clock_tree_picture.py : picture and level table of one clock tree
# =============================================================================
# usage: openroad -python -exit scripts/clock_tree_picture.py DATABASE ROOT PICTURE TABLE [WIDTH]

import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import odb

database_path, root_name, picture_path, table_path = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale)
microns = block.getDbUnitsPerMicron()

root = block.findInst(root_name)
if root is None:
    sys.exit(f"clock_tree_picture: no cell {root_name}")


def is_tree_cell(master, pin):
    name = master.getName()
    if name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate"):
        return True
    return "gcp" in name and pin == "CLK"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Walk the tree from its root, one level at a time
edges = []
levels = []
sinks = Counter()
frontier = [root]
seen = set()
while frontier:
    cells = []
    for driver in frontier:
        net = output_net(driver)
        if net is None:
            continue
        source = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                source = centre(iterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            master = load.getMaster()
            edges.append((len(levels), source, centre(iterm)))
            if is_tree_cell(master, iterm.getMTerm().getName()) and load.getName() not in seen:
                seen.add(load.getName())
                cells.append(load)
            elif master.isBlock():
                sinks["macro"] += 1
            elif master.isSequential():
                sinks["flop"] += 1
    if cells:
        levels.append(cells)
    frontier = cells
if not edges:
    sys.exit(f"clock_tree_picture: {root_name} drives no clock tree")

# Level table
rows = []
for index, cells in enumerate(levels, start=1):
    kinds = Counter(cell.getMaster().getName().replace("sg13g2_", "") for cell in cells)
    fanouts = []
    for cell in cells:
        net = output_net(cell)
        fanouts.append(sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) if net else 0)
    rows.append((index, len(cells), max(fanouts), ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))))
with open(table_path, "w") as table:
    table.write(f"Clock tree below {root_name} in {database_path}\n")
    table.write(f"Sinks: {sinks['flop']} flops, {sinks['macro']} macro clock pins\n\n")
    table.write(f"{'Level':>5}  {'Cells':>5}  {'Fanout':>6}  Cells by kind\n")
    for index, count, fanout, kinds in rows:
        table.write(f"{index:>5}  {count:>5}  {fanout:>6}  {kinds}\n")
print(open(table_path).read())

# Picture: macros in grey, each net of the tree as a star from its driver,
# coloured from red at the root to blue at the leaves
image = np.full((height, width, 3), 255, dtype=np.uint8)


def pixel(point):
    x, y = point
    return (min(max(int((die.yMax() - y) * scale), 0), height - 1),
            min(max(int((x - die.xMin()) * scale), 0), width - 1))


for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        top, left = pixel((box.xMin(), box.yMax()))
        bottom, right = pixel((box.xMax(), box.yMin()))
        image[top:bottom + 1, left:right + 1] = [200, 200, 200]

depth = max(level for level, _, _ in edges) + 1
for level, source, target in sorted(edges, key=lambda edge: -edge[0]):
    if source is None:
        continue
    fraction = level / max(depth - 1, 1)
    colour = np.array([220 * (1 - fraction), 40, 220 * fraction + 30], dtype=np.uint8)
    (row0, column0), (row1, column1) = pixel(source), pixel(target)
    steps = max(abs(row1 - row0), abs(column1 - column0), 1)
    line_rows = np.linspace(row0, row1, steps + 1).round().astype(int)
    line_columns = np.linspace(column0, column1, steps + 1).round().astype(int)
    image[line_rows, line_columns] = colour


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
