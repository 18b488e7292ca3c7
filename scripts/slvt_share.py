#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py   Share of SLVT standard cells in a layout
# ------------------------------------------------------------------------------
"""Usage: slvt_share.py LAYOUT.def|NETLIST.v [LIMIT_PCT]

Counts the standard cells of a DEF's COMPONENTS or a flat Verilog netlist by
threshold voltage. Taps, fillers and decaps carry no logic and are left out,
as are macros, which have no threshold-voltage suffix.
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
    if len(sys.argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else LIMIT_PCT
    masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)

    counts = Counter()
    excluded = Counter()
    for master in masters:
        found = VT_SUFFIX.search(master)
        if not found:
            excluded["macro"] += 1
        elif PHYSICAL.match(master):
            excluded[PHYSICAL.match(master).group(1).lower()] += 1
        else:
            counts[found.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {path}", file=sys.stderr)
        return 1
    share = 100.0 * counts["SL"] / total

    print(f"slvt_share: {path}")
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
