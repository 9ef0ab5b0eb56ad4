import struct
import sys
import zlib

import odb
from openroad import Design, Tech

odb_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# CANVAS
white = (255, 255, 255)
pixels = [[white] * width for _ in range(height)]

def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = color

# STANDARD CELLS AND MACROS
colours = {"_R": (110, 150, 210), "_L": (90, 170, 120), "_SL": (220, 120, 90)}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (60, 60, 70) if master.getName().startswith("fake") else (150, 150, 160))
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    suffix = master.getName().rsplit("ASAP7_75t", 1)[-1]
    fill(inst.getBBox(), colours.get(suffix, (110, 150, 210)))

# Signal pins in red; the supply pins are the partition's M6 stripes and are left out.
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, (200, 30, 30))

# PNG
raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
