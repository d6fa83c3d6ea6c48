# =============================================================================
# gds_vias.py : the streamed GDS keeps the routed database's vias
# =============================================================================

import re
import sys

import klayout.db as db

gds, top_name, stream_log = sys.argv[1], sys.argv[2], sys.argv[3]

# KLayout drops a via or a cell that it can't find in the LEF files with a
# warning only, so every such warning in the streaming log fails the GDS.
lost = {}
with open(stream_log) as log:
    for line in log:
        found = re.search(r"Warning: (Invalid via name|Macro not found in LEF file): (\S+)", line)
        if found:
            lost.setdefault(found.group(1), set()).add(found.group(2))

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_vias: FAIL, no top cell {top_name} in {gds}")

# Each via read from the DEF becomes an instance of a cell named VIA_*.
placed = 0
empty = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        placed += instance.size()
        if cell.is_empty():
            empty.add(cell.name)

print(f"gds_vias: {placed} vias placed, {len(empty)} via cells empty")
for kind, names in lost.items():
    print(f"gds_vias: {kind}: {', '.join(sorted(names)[:5])}")
if placed == 0 or empty or lost:
    sys.exit("gds_vias: FAIL, the GDS lost vias or cells")
