import os
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
image_path = sys.argv[2]
pixels_per_um = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

width = int(die.dx() / units * pixels_per_um) + 1
height = int(die.dy() / units * pixels_per_um) + 1

# unit colours, by the first level of the instance name
colours = {
    "u_intake": (230, 159, 0),
    "u_checksum": (204, 121, 167),
    "gen_engine": (86, 180, 233),
    "u_scatter_combine": (0, 158, 115),
    "gen_bank": (240, 228, 66),
    "u_compare": (213, 94, 0),
    "u_ref_path": (0, 114, 178),
    "u_control": (150, 150, 150),
    "u_apb_slave": (100, 100, 100),
}
other = (60, 60, 60)
macro_colour = (40, 40, 120)
background = (255, 255, 255)

image = [[background for column in range(width)] for row in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / units * pixels_per_um)
    x1 = int((box.xMax() - die.xMin()) / units * pixels_per_um)
    y0 = int((box.yMin() - die.yMin()) / units * pixels_per_um)
    y1 = int((box.yMax() - die.yMin()) / units * pixels_per_um)
    for y in range(max(y0, 0), min(max(y1, y0 + 1), height)):
        row = image[height - 1 - y]
        for x in range(max(x0, 0), min(max(x1, x0 + 1), width)):
            row[x] = colour


def unit_of(name):
    head = name.replace("/", ".").split(".")[0]
    head = head.split("[")[0].replace("\\", "")
    return colours.get(head, other)


core = block.getCoreArea()
fill(core, (235, 235, 235))

for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro_colour)
        continue
    if master.getType() != "CORE":
        continue
    fill(inst.getBBox(), unit_of(inst.getName()))

raw = b"".join(b"\x00" + b"".join(struct.pack("BBB", *pixel) for pixel in row) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{image_path}: {width} x {height} pixels")
