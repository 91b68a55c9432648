import os
import re
import struct
import sys
import zlib

from openroad import Design, Tech

WIDTH = 800
BIN = 10

# cell density, tinted by unit, and the macros over it
OTHER = (190, 70, 30)
SAVE_CONTEXT = (40, 140, 60)
RESTORE_CONTEXT = (120, 60, 160)
MACRO = (70, 110, 160)
MACRO_EDGE = (30, 50, 90)
OUTSIDE = (215, 215, 215)
EMPTY = (255, 255, 255)

database, image = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
core = block.getCoreArea()
scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))


def pixel(x, y):
    return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)


columns = (WIDTH + BIN - 1) // BIN
rows = (height + BIN - 1) // BIN
bins = [[[0.0, 0.0, 0.0] for _ in range(columns)] for _ in range(rows)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if not inst.isPlaced() or master.getType() != "CORE":
        continue
    x, y = pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    column, row = min(x // BIN, columns - 1), min(max(y, 0) // BIN, rows - 1)
    area = box.getDX() * box.getDY()
    if re.match(r"u_save_ctx[./]", inst.getName()):
        bins[row][column][1] += area
    elif re.match(r"u_restore_ctx[./]", inst.getName()):
        bins[row][column][2] += area
    else:
        bins[row][column][0] += area

# A bin at 70% cell area or more takes the full colour.
bin_area = (BIN / scale) ** 2
core_low = pixel(core.xMin(), core.yMax())
core_high = pixel(core.xMax(), core.yMin())
picture = [bytearray(3 * WIDTH) for _ in range(height)]
for y in range(height):
    line = picture[y]
    for x in range(WIDTH):
        if not (core_low[0] <= x <= core_high[0] and core_low[1] <= y <= core_high[1]):
            colour = OUTSIDE
        else:
            areas = bins[y // BIN][x // BIN]
            density = min(1.0, sum(areas) / bin_area / 0.7)
            tint = (OTHER, SAVE_CONTEXT, RESTORE_CONTEXT)[areas.index(max(areas))]
            colour = tuple(int(e + (t - e) * density) for e, t in zip(EMPTY, tint))
        line[3 * x:3 * x + 3] = bytes(colour)

for box in macros:
    low_x, high_y = pixel(box.xMin(), box.yMin())
    high_x, low_y = pixel(box.xMax(), box.yMax())
    for y in range(max(low_y, 0), min(high_y, height - 1) + 1):
        for x in range(max(low_x, 0), min(high_x, WIDTH - 1) + 1):
            edge = x in (low_x, high_x) or y in (low_y, high_y)
            picture[y][3 * x:3 * x + 3] = bytes(MACRO_EDGE if edge else MACRO)

raw = b"".join(b"\x00" + bytes(line) for line in picture)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{image}: {WIDTH} x {height} px, {os.path.getsize(image)} bytes")
