# Small PNG of a placed or routed block, with cells coloured by unit and macros dark.
# usage: openroad -python -no_init -exit scripts/layout_picture.py DB OUTPUT.png [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

source = sys.argv[1]
target = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / scale
die_height = die.dy() / scale
pixels_per_um = width / die_width
height = int(die_height * pixels_per_um) + 1

# unit colours, by the instance path's first level
units = [
    ("u_binner", (70, 120, 200)),
    ("u_sort_engine", (70, 170, 90)),
    ("u_duplicate_mark", (230, 150, 50)),
    ("u_record_output", (230, 150, 50)),
    ("u_channel_pipe", (200, 60, 60)),
    ("u_ring_node", (150, 90, 190)),
    ("u_control_registers", (150, 90, 190)),
    ("u_memory_bist", (150, 90, 190)),
    ("scan_lockup", (150, 90, 190)),
]
other = (185, 185, 185)
macro_colour = (60, 60, 60)

image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    left = int((box.xMin() - die.xMin()) / scale * pixels_per_um)
    right = max(left + 1, int((box.xMax() - die.xMin()) / scale * pixels_per_um))
    top = height - int((box.yMax() - die.yMin()) / scale * pixels_per_um)
    bottom = max(top + 1, height - int((box.yMin() - die.yMin()) / scale * pixels_per_um))
    image[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = colour


# core outline
core = block.getCoreArea()
paint(core, (245, 245, 245))

for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master.isBlock():
        paint(instance.getBBox(), macro_colour)
        continue
    name = instance.getName()
    colour = other
    for prefix, value in units:
        if name.startswith(prefix):
            colour = value
            break
    paint(instance.getBBox(), colour)


# PNG, written directly to keep the script free of imaging packages
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {target} ({width} x {height}), die {die_width:.1f} x {die_height:.1f} um")
