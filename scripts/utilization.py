#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization.py   Floorplan utilization against the planned 47%
# ------------------------------------------------------------------------------
"""Usage: utilization.py FLOORPLAN.def LEF...

Utilization is standard-cell plus macro area over core area. The DEF does
not carry the core, so it is taken as the bounding box of the rows and the
placed macros, because rows are cut around the macros and their halos. Taps,
fillers and decaps are placed by the flow, not by synthesis, so they are left
out of the cell area.
"""

import re
import sys

PLANNED_PCT = 47.0
LOW_PCT = 45.0
HIGH_PCT = 50.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                (masters if kind == "MACRO" else sites)[name] = size
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return masters, sites


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    masters, sites = read_lef(sys.argv[2:])
    text = open(sys.argv[1]).read()

    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # ------------------------------------------------------------------ core
    boxes = []
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    for site, x, y, count, repeat, step_x, step_y in rows:
        width, height = sites[site]
        x, y = float(x) / dbu, float(y) / dbu
        columns, lines = int(count), int(repeat)
        boxes.append((x, y,
                      x + (columns - 1) * float(step_x) / dbu + width,
                      y + (lines - 1) * float(step_y) / dbu + height))
    if not rows:
        print("utilization: the DEF has no rows", file=sys.stderr)
        return 1

    placed = r"^\s*-\s+\S+\s+(\S+)\s+[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for master, x, y, orientation in re.findall(placed, text, re.M):
        if master in masters and "_ASAP7_75t_" not in master:
            width, height = masters[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / dbu, float(y) / dbu
            boxes.append((x, y, x + width, y + height))

    x_low = min(box[0] for box in boxes)
    y_low = min(box[1] for box in boxes)
    x_high = max(box[2] for box in boxes)
    y_high = max(box[3] for box in boxes)
    core_area = (x_high - x_low) * (y_high - y_low)

    # ------------------------------------------------------------------ cells
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    left_out = 0
    unknown = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
        if master not in masters:
            unknown.add(master)
            continue
        if PHYSICAL.match(master):
            left_out += 1
            continue
        width, height = masters[master]
        if "_ASAP7_75t_" in master:
            cells += 1
            cell_area += width * height
        else:
            macros += 1
            macro_area += width * height
    if unknown:
        print(f"utilization: no LEF size for {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization: {sys.argv[1]}")
    print(f"  core        {x_high - x_low:8.3f} x {y_high - y_low:.3f} um, {core_area:10.1f} um2")
    print(f"  cells       {cells:8d}   {cell_area:10.1f} um2")
    print(f"  macros      {macros:8d}   {macro_area:10.1f} um2")
    print(f"  left out    {left_out:8d}   taps, fillers and decaps")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if not LOW_PCT <= utilization <= HIGH_PCT:
        print(f"utilization: FAIL, {utilization:.2f}% is outside {LOW_PCT:g} to {HIGH_PCT:g}% (planned {PLANNED_PCT:g}%)")
        return 1
    print(f"utilization: PASS, within {LOW_PCT:g} to {HIGH_PCT:g}% (planned {PLANNED_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
