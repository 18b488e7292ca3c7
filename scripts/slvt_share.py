#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py   Share of SLVT standard cells in a layout
# ------------------------------------------------------------------------------
"""Usage: slvt_share.py [--limit PCT] [COUNT*]LAYOUT.def|NETLIST.v ...

Counts the standard cells of each DEF's COMPONENTS or flat Verilog netlist by
threshold voltage, a layout given as COUNT*FILE counting COUNT times (a
partition placed four times). Taps, fillers and decaps carry no logic and are
left out, as are macros, which have no threshold-voltage suffix.
"""

import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def def_masters(path):
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return
        elif inside and words[0] == "-":
            yield words[2]


def verilog_masters(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for statement in text.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            yield found.group(1)


def main():
    arguments = sys.argv[1:]
    limit = LIMIT_PCT
    if arguments[:1] == ["--limit"] and len(arguments) >= 2:
        limit = float(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        print(__doc__, file=sys.stderr)
        return 2

    counts = Counter()
    excluded = Counter()
    for argument in arguments:
        found = re.fullmatch(r"(\d+)\*(.+)", argument)
        copies, path = (int(found.group(1)), found.group(2)) if found else (1, argument)
        masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        for master in masters:
            found = VT_SUFFIX.search(master)
            if not found:
                excluded["macro"] += copies
            elif PHYSICAL.match(master):
                excluded[PHYSICAL.match(master).group(1).lower()] += copies
            else:
                counts[found.group(1)] += copies

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {' '.join(arguments)}", file=sys.stderr)
        return 1
    share = 100.0 * counts["SL"] / total

    print(f"slvt_share: {' '.join(arguments)}")
    for vt in ("L", "R", "SL"):
        print(f"  {VT_NAMES[vt]:<5} {counts[vt]:>7}  {100.0 * counts[vt] / total:5.1f}%")
    print(f"  total {total:>7}  standard cells")
    print("  left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())))
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > limit:
        print(f"slvt_share: FAIL, {share:.2f}% is above the limit of {limit:g}%")
        return 1
    print(f"slvt_share: PASS, limit {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
