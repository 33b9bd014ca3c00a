# Draws a placed or routed database as a small PNG for runs/: standard-cell
# density in grey, macros and hardened blocks in blue, pins in red.
# usage: openroad -python -exit scripts/placement_picture.py DATABASE.odb OUT.png WIDTH
import struct
import sys
import zlib

import numpy as np
import odb

database, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = max(1, int((die.yMax() - die.yMin()) * scale))

density = np.zeros((height, width))
macros = []
for inst in block.getInsts():
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    if inst.getMaster().isBlock():
        macros.append((x0, x1, y0, y1))
    elif inst.getMaster().getType() == "CORE":
        density[y0:y1, x0:x1] += 1.0 / ((x1 - x0) * (y1 - y0)) * ((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale)

image = np.full((height, width, 3), 255, dtype=np.uint8)
shade = np.clip(density, 0, 1)
image[:, :, 0] = image[:, :, 1] = image[:, :, 2] = (255 - 150 * shade).astype(np.uint8)
for x0, x1, y0, y1 in macros:
    image[y0:y1, x0:x1] = (150, 175, 225)
    image[y0:y1, [x0, x1 - 1]] = (40, 60, 140)
    image[[y0, y1 - 1], x0:x1] = (40, 60, 140)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        box = pin.getBBox()
        x = min(width - 1, int((box.xCenter() - die.xMin()) * scale))
        y = min(height - 1, int((box.yCenter() - die.yMin()) * scale))
        image[y, x] = (200, 30, 30)
image[:, [0, width - 1]] = 0
image[[0, height - 1], :] = 0
image = image[::-1]

rows = b"".join(b"\x00" + row.tobytes() for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
with open(out, "wb") as file:
    file.write(png)
print(f"placement_picture: {out}, {width} x {height} px, {len(macros)} macros")
