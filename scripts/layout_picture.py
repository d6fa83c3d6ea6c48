# =============================================================================
# layout_picture.py : PNG picture of a placed or routed database
# =============================================================================
# usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH]

import struct
import sys
import zlib

import numpy as np
import odb

database_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale)


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# Standard-cell density
density = np.zeros((height, width))
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance.getBBox())
        continue
    if master.isFiller():
        continue
    box = instance.getBBox()
    rows, columns = pixels(box)
    area = ((box.xMax() - box.xMin()) * scale) * ((box.yMax() - box.yMin()) * scale)
    cells = max((rows.stop - rows.start) * (columns.stop - columns.start), 1)
    density[rows, columns] += area / cells

# Density over 4 by 4 pixel bins, so that cells smaller than a pixel show
bin_size = 4
rows_binned = height // bin_size * bin_size
columns_binned = width // bin_size * bin_size
binned = density[:rows_binned, :columns_binned].reshape(
    rows_binned // bin_size, bin_size, columns_binned // bin_size, bin_size).mean(axis=(1, 3))
density[:rows_binned, :columns_binned] = np.repeat(np.repeat(binned, bin_size, 0), bin_size, 1)

# Colours
image = np.full((height, width, 3), 255, dtype=np.uint8)
level = np.clip(density, 0.0, 1.0)[..., None]
cell_colour = np.array([60, 90, 170])
image[:] = (255 - level * (255 - cell_colour)).astype(np.uint8)

for blockage in block.getBlockages():
    rows, columns = pixels(blockage.getBBox())
    hatch = image[rows, columns]
    yy, xx = np.indices(hatch.shape[:2])
    stripes = ((yy + xx) // 4) % 2 == 0
    hatch[stripes] = [230, 140, 40]

for box in macros:
    rows, columns = pixels(box)
    image[rows, columns] = [90, 90, 90]
    image[rows.start, columns] = [20, 20, 20]
    image[rows.stop - 1, columns] = [20, 20, 20]
    image[rows, columns.start] = [20, 20, 20]
    image[rows, columns.stop - 1] = [20, 20, 20]

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for shape in pin.getBoxes():
            rows, columns = pixels(shape)
            rows = slice(max(rows.start - 1, 0), min(rows.stop + 1, height))
            columns = slice(max(columns.start - 1, 0), min(columns.stop + 1, width))
            image[rows, columns] = [200, 30, 30]


# PNG writer
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
