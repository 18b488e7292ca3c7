# ------------------------------------------------------------------------------
# congestion_image.py   PNG of a global-route congestion map
# ------------------------------------------------------------------------------

import csv
import struct
import sys
import zlib

PIXELS_PER_UM = 8

# Usage in percent of capacity, with the colour from that value upwards.
RAMP = [
    (0, (20, 20, 60)),
    (40, (30, 90, 200)),
    (60, (40, 170, 80)),
    (80, (230, 210, 40)),
    (90, (240, 130, 30)),
    (100, (220, 30, 30)),
]


def colour(usage):
    chosen = RAMP[0][1]
    for start, rgb in RAMP:
        if usage >= start:
            chosen = rgb
    return chosen


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    cells = [(float(r[0]), float(r[1]), float(r[2]), float(r[3]), float(r[4])) for r in list(csv.reader(handle))[1:]]
if not cells:
    sys.exit(f"congestion_image: {source} holds no gcells")

width = int(round(max(c[2] for c in cells) * PIXELS_PER_UM))
height = int(round(max(c[3] for c in cells) * PIXELS_PER_UM))
rows = [bytearray(3 * width) for _ in range(height)]
for x0, y0, x1, y1, usage in cells:
    rgb = bytes(colour(usage))
    left, right = int(x0 * PIXELS_PER_UM), int(x1 * PIXELS_PER_UM)
    for y in range(int(y0 * PIXELS_PER_UM), int(y1 * PIXELS_PER_UM)):
        row = rows[height - 1 - y]
        row[3 * left:3 * right] = rgb * (right - left)

write_png(target, width, height, rows)
full = sum(1 for c in cells if c[4] >= 90)
print(f"congestion_image: {len(cells)} gcells, {full} at 90% or more, worst {max(c[4] for c in cells):.0f}%")
