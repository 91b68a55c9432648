import collections
import re
import struct
import sys
import zlib

from openroad import Design, Tech

WIDTH = 800
BACKGROUND = (255, 255, 255)
MACRO_EDGE = (30, 50, 90)
LAYER_COLOURS = {
    "M1": (120, 120, 120), "M2": (140, 90, 200), "M3": (40, 160, 200), "M4": (40, 90, 220),
    "M5": (215, 40, 30), "M6": (30, 150, 50), "M7": (240, 140, 20),
}
OTHER = (0, 0, 0)

# router violations by layer and region, drawn over the macro outlines
database, report, image = sys.argv[1], sys.argv[2], sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
slices = [box for inst, box in ((i, i.getBBox()) for i in block.getInsts())
          if inst.getMaster().getName() == "fakeregfile_128x64"]
if not slices:
    sys.exit(f"{database}: no staging slices")
west_face = min(box.xMin() for box in slices) / dbu
east_face = max(box.xMax() for box in slices) / dbu
datapath_top = max(box.yMax() for box in slices) / dbu

pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
violations = []
with open(report) as stream:
    for line in stream:
        if "bbox" in line:
            found = pattern.search(line)
            if not found:
                sys.exit(f"{report}: unparsed line: {line.strip()}")
            low_x, low_y, high_x, high_y = (float(v) for v in found.groups()[:4])
            violations.append(((low_x + high_x) / 2, (low_y + high_y) / 2, found.group(5)))
if not violations:
    sys.exit(f"{report}: no violations read")


def region(x, y):
    if y > datapath_top:
        return "north"
    if x < west_face:
        return "west"
    if x > east_face:
        return "east"
    over = any(box.xMin() <= x * dbu <= box.xMax() and box.yMin() <= y * dbu <= box.yMax() for box in slices)
    return "slices" if over else "channels"


table = collections.Counter((layer, region(x, y)) for x, y, layer in violations)
regions = ["west", "slices", "channels", "east", "north"]
layers = sorted({layer for _, _, layer in violations})
print(f"{'layer':6} " + " ".join(f"{name:>9}" for name in regions) + f" {'total':>9}")
for layer in layers:
    counts = [table[(layer, name)] for name in regions]
    print(f"{layer:6} " + " ".join(f"{count:9d}" for count in counts) + f" {sum(counts):9d}")
print(f"{'total':6} " + " ".join(f"{sum(table[(l, n)] for l in layers):9d}" for n in regions)
      + f" {len(violations):9d}")

scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
picture = [bytearray(bytes(BACKGROUND) * WIDTH) for _ in range(height)]


def pixel(x, y):
    return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)


for box in macros:
    low_x, high_y = pixel(box.xMin(), box.yMin())
    high_x, low_y = pixel(box.xMax(), box.yMax())
    for x in range(max(low_x, 0), min(high_x, WIDTH - 1) + 1):
        for y in (low_y, high_y):
            picture[y][3 * x:3 * x + 3] = bytes(MACRO_EDGE)
    for y in range(max(low_y, 0), min(high_y, height - 1) + 1):
        for x in (low_x, high_x):
            picture[y][3 * x:3 * x + 3] = bytes(MACRO_EDGE)

for x, y, layer in violations:
    centre_x, centre_y = pixel(x * dbu, y * dbu)
    colour = bytes(LAYER_COLOURS.get(layer, OTHER))
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            px, py = centre_x + dx, centre_y + dy
            if 0 <= px < WIDTH and 0 <= py < height:
                picture[py][3 * px:3 * px + 3] = colour

raw = b"".join(b"\x00" + bytes(line) for line in picture)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{image}: {len(violations)} violations, {WIDTH} x {height} px")
