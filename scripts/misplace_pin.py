#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# misplace_pin.py   Copy of a DEF with one pin on another edge
# ------------------------------------------------------------------------------
"""Usage: misplace_pin.py DEF PIN north|south|east|west > BAD_DEF

Writes the DEF to standard output with the named pin moved to the middle of
the given die edge. The floorplan check must reject the result."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, pin, edge = sys.argv[1:]
    text = open(path).read()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"misplace_pin: no DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    spot = {
        "north": ((x0 + x1) // 2, y1),
        "south": ((x0 + x1) // 2, y0),
        "east": (x1, (y0 + y1) // 2),
        "west": (x0, (y0 + y1) // 2),
    }[edge]

    # pin entry up to its placement
    entry = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    moved, count = entry.subn(lambda found: f"{found.group(1)}{spot[0]} {spot[1]}{found.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"misplace_pin: pin {pin} not found in {path}")
    sys.stdout.write(moved)


if __name__ == "__main__":
    main()
