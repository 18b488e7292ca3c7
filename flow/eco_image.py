# ------------------------------------------------------------------------------
# eco_image.py   PNG of an ECO's added and removed cells
# ------------------------------------------------------------------------------

import re
import struct
import sys
import zlib

PIXELS_PER_UM = 10

BACKGROUND = (16, 16, 24)
KEPT       = (90, 90, 100)
ADDED      = (230, 60, 40)
REMOVED    = (60, 140, 240)

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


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


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if section is None:
        sys.exit(f"eco_image: {path} has no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        match = COMPONENT.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        sys.exit(f"eco_image: no placed component in {path}")
    return cells


base_def, eco_def, area, target = sys.argv[1:5]
sizes = macro_sizes(sys.argv[5:])
x0, y0, x1, y1 = (float(value) for value in area.split(","))
base = components(base_def)
eco = components(eco_def)

width = int((x1 - x0) * PIXELS_PER_UM)
height = int((y1 - y0) * PIXELS_PER_UM)
rows = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]


def draw(cell, rgb):
    master, x, y = cell
    cell_width, cell_height = sizes.get(master, (0.2, 0.27))
    if cell_width > 20:
        return
    left = int((x - x0) * PIXELS_PER_UM)
    right = max(left + 1, int((x + cell_width - x0) * PIXELS_PER_UM) - 1)
    bottom = int((y - y0) * PIXELS_PER_UM)
    top = max(bottom + 1, int((y + cell_height - y0) * PIXELS_PER_UM) - 1)
    for row in range(max(bottom, 0), min(top, height)):
        line = rows[height - 1 - row]
        start, end = max(left, 0), min(right, width)
        if end > start:
            line[3 * start:3 * end] = bytes(rgb) * (end - start)


# Fill, decaps and taps are redrawn by the ECO and are left out.
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
base = {name: cell for name, cell in base.items() if not PHYSICAL.match(cell[0])}
eco = {name: cell for name, cell in eco.items() if not PHYSICAL.match(cell[0])}

added = [name for name in eco if name not in base]
removed = [name for name in base if name not in eco]
for name, cell in eco.items():
    if name in base:
        draw(cell, KEPT)
for name in removed:
    draw(base[name], REMOVED)
for name in added:
    draw(eco[name], ADDED)

write_png(target, width, height, rows)
inside = sum(1 for name in added if x0 <= eco[name][1] <= x1 and y0 <= eco[name][2] <= y1)
print(f"eco_image: {len(added)} cells added, {len(removed)} removed, {inside} added within {area}")
