import os
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width_px = 640

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width_px / (die.xMax() - die.xMin())
height_px = int(round((die.yMax() - die.yMin()) * scale))

# unit colors
palette = {
    "u_ref_shuffle": (230, 120, 40),
    "g_lane[0].u_filter_lane": (40, 90, 190),
    "g_lane[1].u_filter_lane": (100, 150, 230),
    "g_lane[2].u_filter_lane": (40, 90, 190),
    "g_lane[3].u_filter_lane": (100, 150, 230),
    "g_lane[0].u_blend_lane": (150, 80, 190),
    "g_lane[1].u_blend_lane": (190, 130, 230),
    "g_lane[2].u_blend_lane": (150, 80, 190),
    "g_lane[3].u_blend_lane": (190, 130, 230),
    "u_filter_coeff": (110, 60, 140),
    "u_compound": (40, 170, 160),
    "u_park_ctrl": (200, 180, 40),
    "u_pred_out": (200, 60, 120),
    "u_job_queue": (120, 180, 60),
    "u_scoreboard": (60, 140, 80),
    "u_ref_fetch": (220, 90, 90),
    "u_csr": (120, 120, 120),
}
other = (190, 190, 190)
macro_color = (70, 70, 70)
keepout_color = (255, 0, 0)

pixels = bytearray([255, 255, 255] * width_px * height_px)


def fill(box, color):
    x0 = int((box[0] - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box[2] - die.xMin()) * scale))
    y0 = int((die.yMax() - box[3]) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box[1]) * scale))
    for y in range(max(y0, 0), min(y1, height_px)):
        row = y * width_px * 3
        for x in range(max(x0, 0), min(x1, width_px)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(color)


def unit_color(name):
    unit = name.replace("\\", "").split("/")[0]
    return palette.get(unit, other)


for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
        continue
    box = instance.getBBox()
    rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        fill(rectangle, macro_color)
    else:
        fill(rectangle, unit_color(instance.getName()))

for blockage in block.getBlockages():
    box = blockage.getBBox()
    rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    x0, y0, x1, y1 = rectangle
    for edge in ((x0, y0, x1, y0 + 200), (x0, y1 - 200, x1, y1), (x0, y0, x0 + 200, y1), (x1 - 200, y0, x1, y1)):
        fill(edge, keepout_color)

# outline
for edge in ((die.xMin(), die.yMin(), die.xMax(), die.yMin() + 300), (die.xMin(), die.yMax() - 300, die.xMax(), die.yMax()),
             (die.xMin(), die.yMin(), die.xMin() + 300, die.yMax()), (die.xMax() - 300, die.yMin(), die.xMax(), die.yMax())):
    fill(edge, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(pixels[y * width_px * 3:(y + 1) * width_px * 3]) for y in range(height_px))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
