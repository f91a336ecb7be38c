import os
import struct
import sys
import zlib

COLOURS = {
    "sram": (90, 90, 90),
    "u_notch": (220, 80, 60),
    "u_dbuf": (240, 170, 40),
    "u_xpoint": (60, 160, 220),
    "beam": (90, 190, 90),
    "u_trigger": (170, 90, 200),
    "u_apb": (240, 120, 200),
    "clock": (250, 250, 250),
    "top": (150, 150, 200),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


cells = []
with open(os.environ["FLOW_CELLS"]) as handle:
    die = handle.readline().split()
    die_width, die_height = float(die[1]), float(die[2])
    for line in handle:
        unit, x0, y0, x1, y1, area = line.split()
        cells.append((unit, float(x0), float(y0), float(x1), float(y1), float(area)))

width = int(sys.argv[1]) if len(sys.argv) > 1 else 900
scale = width / die_width
height = int(die_height * scale) + 1
pixels = bytearray([20, 20, 30] * width * height)
for unit, x0, y0, x1, y1, area in sorted(cells, key=lambda cell: cell[0] != "sram"):
    colour = COLOURS[unit]
    column0 = int(x0 * scale)
    column1 = max(column0 + 1, int(x1 * scale))
    for row in range(int((die_height - y1) * scale), max(int((die_height - y1) * scale) + 1, int((die_height - y0) * scale))):
        for column in range(column0, min(column1, width)):
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes(colour)
write_png(os.environ["FLOW_IMAGE"], width, height, pixels)

# cell area by unit and by thirds of the band width, the density check of the floorplan
bins = 9
totals = {}
for unit, x0, y0, x1, y1, area in cells:
    if unit == "sram":
        continue
    column = min(bins - 1, int((x0 + x1) / 2 / die_width * bins))
    totals.setdefault(unit, [0.0] * bins)[column] += area
print("cell area (um2) by unit, in %d columns from west to east" % bins)
for unit in sorted(totals):
    print("%-10s %s" % (unit, " ".join("%8.0f" % value for value in totals[unit])))
