import os
import struct
import sys
import zlib

from openroad import Design, Tech

WIDTH = 800

# use of one layer by gcell, white to red at full, dark red beyond, macros outlined
EMPTY = (255, 255, 255)
FULL = (215, 40, 30)
OVER = (90, 0, 20)
OUTSIDE = (215, 215, 215)
MACRO_EDGE = (30, 50, 90)

database, image, layer_name = sys.argv[1], sys.argv[2], sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"{database}: no global routing grid")

die = block.getDieArea()
core = block.getCoreArea()
grid_x = list(grid.getGridX()) + [die.xMax()]
grid_y = list(grid.getGridY()) + [die.yMax()]

# bands between the faces of the outer staging slices, south of the north macros
macros = []
slices = []
tables = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.append(inst.getBBox())
        (slices if inst.getMaster().getName() == "fakeregfile_128x64" else tables).append(inst.getBBox())
west_face = min(box.xMin() for box in slices)
east_face = max(box.xMax() for box in slices)
control_base = min(box.yMin() for box in tables)

print(f"{'layer':6} {'capacity':>9} {'usage':>9} {'use %':>6} {'bands %':>8} {'full gcells':>12}")
use = {}
for layer in block.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    capacity = usage = band_capacity = band_usage = full = 0
    for i in range(len(grid_x) - 1):
        for j in range(len(grid_y) - 1):
            cap = grid.getCapacity(layer, i, j)
            used = grid.getUsage(layer, i, j)
            capacity += cap
            usage += used
            x = (grid_x[i] + grid_x[i + 1]) // 2
            y = (grid_y[j] + grid_y[j + 1]) // 2
            if west_face <= x <= east_face and y < control_base:
                band_capacity += cap
                band_usage += used
            if cap and used >= cap:
                full += 1
            if layer.getName() == layer_name:
                use[(i, j)] = used / cap if cap else (2.0 if used else 0.0)
    if capacity == 0:
        continue
    band_share = 100 * band_usage / band_capacity if band_capacity else 0.0
    print(f"{layer.getName():6} {capacity:9.0f} {usage:9.0f} {100 * usage / capacity:6.1f} {band_share:8.1f} {full:12d}")
if not use:
    sys.exit(f"no layer {layer_name}")

scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
picture = [bytearray(bytes(OUTSIDE) * WIDTH) for _ in range(height)]


def pixel(x, y):
    return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)


for (i, j), share in use.items():
    if share > 1.0:
        colour = OVER
    else:
        colour = tuple(int(e + (f - e) * share) for e, f in zip(EMPTY, FULL))
    low_x, high_y = pixel(grid_x[i], grid_y[j])
    high_x, low_y = pixel(grid_x[i + 1], grid_y[j + 1])
    for y in range(max(low_y, 0), min(high_y, height - 1) + 1):
        picture[y][3 * max(low_x, 0):3 * (min(high_x, WIDTH - 1) + 1)] = bytes(colour) * (min(high_x, WIDTH - 1) + 1 - max(low_x, 0))

for box in macros:
    low_x, high_y = pixel(box.xMin(), box.yMin())
    high_x, low_y = pixel(box.xMax(), box.yMax())
    for x in range(max(low_x, 0), min(high_x, WIDTH - 1) + 1):
        for y in (low_y, high_y):
            picture[y][3 * x:3 * x + 3] = bytes(MACRO_EDGE)
    for y in range(max(low_y, 0), min(high_y, height - 1) + 1):
        for x in (low_x, high_x):
            picture[y][3 * x:3 * x + 3] = bytes(MACRO_EDGE)

raw = b"".join(b"\x00" + bytes(line) for line in picture)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{image}: {layer_name} use, {WIDTH} x {height} px, {os.path.getsize(image)} bytes")
