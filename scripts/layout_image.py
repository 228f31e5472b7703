"""Small picture of a placed or routed database: openroad -python scripts/layout_image.py DB PNG"""

import struct
import sys
import zlib

import odb

WIDTH = 900
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
BAND = (250, 240, 190)
MACRO = (48, 96, 192)
PIN = (208, 32, 32)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[BACKGROUND] * WIDTH for _ in range(height)]


def fill(box, colour, blend=1.0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    for y in range(y0, y1):
        row = pixels[y]
        for x in range(x0, x1):
            row[x] = tuple(int(old + (new - old) * blend) for old, new in zip(row[x], colour))


fill(block.getCoreArea(), CORE)

# Standard cells as a density shade over bins of BIN pixels
BIN = 4
columns = WIDTH // BIN + 1
rows = height // BIN + 1
density = [[0.0] * columns for _ in range(rows)]
bin_area = (BIN / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    # filler, decap and taps fill whatever the logic leaves
    if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    x = int((0.5 * (box.xMin() + box.xMax()) - die.xMin()) * scale) // BIN
    y = int((die.yMax() - 0.5 * (box.yMin() + box.yMax())) * scale) // BIN
    density[min(y, rows - 1)][min(x, columns - 1)] += master.getWidth() * master.getHeight() / bin_area
for y in range(height):
    for x in range(WIDTH):
        fraction = density[y // BIN][x // BIN]
        if fraction > 0:
            shade = int(236 - 200 * min(1.0, fraction))
            pixels[y][x] = (shade, shade, shade)

# Reserved M7 bands over the cells
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
        fill(box, BAND, 0.45)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        grown = odb.Rect(box.xMin() - 600, box.yMin() - 600, box.xMax() + 600, box.yMax() + 600)
        fill(grown, PIN)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(sys.argv[2], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{sys.argv[2]}: {WIDTH} x {height} pixels")
