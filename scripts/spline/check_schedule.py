#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_schedule.py   Dependency, resource and lifetime check of a plan
# ------------------------------------------------------------------------------
"""Usage: check_schedule.py PLAN

Checks a solved spline schedule against the arithmetic and the datapath, and
prints its figures. Exits 1 on any error.

A product in cycle t reads its operands in t, and the rounded sum is usable
from (last product) + latency until the next request overwrites it, one
interval later. Requests overlap at multiples of the interval.
"""

import sys
from collections import defaultdict

import products

# Bounds of the specification, in cycles and points
INTERVAL_LIMIT = 32
LATENCY_LIMIT = 64
FOUR_REQUEST_LIMIT = 120
GROUP_LIMIT = 128

errors = []


def fail(text):
    errors.append(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    plan = products.load_plan(sys.argv[1])
    interval = plan["interval"]
    multipliers = plan["multipliers"]
    latency = plan["latency"]
    knot_phase = plan["knot_phase"]
    basis_phase = plan["basis_phase"]
    pose_phase = plan["pose_phase"]
    required = products.sums()

    # ------------------------------------------------------------------ products
    for name in set(required) - set(plan["sums"]):
        fail(f"{name}: missing")
    for name in set(plan["sums"]) - set(required):
        fail(f"{name}: not a sum of the arithmetic")
    for name, entry in plan["sums"].items():
        count = len(required.get(name, []))
        if len(entry["cycles"]) != count or len(entry["swap"]) != count:
            fail(f"{name}: {len(entry['cycles'])} cycles for {count} products")
        if not 0 <= entry["multiplier"] < multipliers:
            fail(f"{name}: multiplier {entry['multiplier']} out of range")
    if errors:
        return report(plan, [])
    rows = products.product_rows(plan)

    # ------------------------------------------------------------------ multipliers
    # A sum accumulates in one multiplier in consecutive cycles
    for name, entry in plan["sums"].items():
        cycles = sorted(entry["cycles"])
        if cycles != list(range(cycles[0], cycles[0] + len(cycles))):
            fail(f"{name}: cycles {cycles} are not consecutive")
        if cycles[0] < 1:
            fail(f"{name}: starts in cycle {cycles[0]}, before the request is registered")

    # One product per multiplier and cycle, modulo the interval
    taken = {}
    for row in rows:
        key = (row["multiplier"], row["cycle"] % interval)
        if key in taken:
            fail(f"multiplier {row['multiplier']} in cycle {row['cycle']} (residue {key[1]}) runs "
                 f"{row['sum']} and {taken[key]}")
        taken[key] = f"{row['sum']} in cycle {row['cycle']}"

    # ------------------------------------------------------------------ lifetimes
    # First and last cycle in which each operand can be read
    usable = {"u": 1}
    held = {"u": interval}
    for component in products.COMPONENTS:
        usable[f"Q0{component}"] = knot_phase + 2
        held[f"Q0{component}"] = knot_phase + 1 + interval
    for knot in range(4):
        for axis in products.AXES:
            usable[f"p{knot}{axis}"] = knot_phase + 2 + knot
            held[f"p{knot}{axis}"] = knot_phase + 1 + knot + interval
            if knot == 0:
                continue
            if plan["delta_from_bus"]:
                usable[f"D{knot}{axis}"] = knot_phase + 1 + knot
                held[f"D{knot}{axis}"] = knot_phase + 1 + knot
            else:
                usable[f"D{knot}{axis}"] = knot_phase + 2 + knot
                held[f"D{knot}{axis}"] = knot_phase + 1 + knot + interval
    for name in ["B0", "B1", "B2", "B3", "C1", "C2", "C3"]:
        usable[name] = basis_phase + 1
        held[name] = basis_phase + interval
    for name, entry in plan["sums"].items():
        usable[name] = max(entry["cycles"]) + latency
        held[name] = max(entry["cycles"]) + latency - 1 + interval
    for name, (first, second) in products.MATRIX_PRODUCTS.items():
        usable[name] = max(usable[first], usable[second])
        held[name] = min(held[first], held[second])

    # The basis registers load U2, U3 and u in the basis cycle
    for name in ("U2", "U3", "u"):
        if not usable[name] <= basis_phase <= held[name]:
            fail(f"basis in cycle {basis_phase} reads {name}, held from {usable[name]} to {held[name]}")

    # Every operand is read while its register holds it
    reference_reads = []
    for row in rows:
        for operand in (row["left"], row["right"]):
            if products.kind(operand) == "reference":
                reference_reads.append(row["cycle"])
                continue
            if row["cycle"] < usable[operand]:
                fail(f"{row['sum']}: reads {operand} in cycle {row['cycle']}, usable from {usable[operand]}")
            if row["cycle"] > held[operand]:
                fail(f"{row['sum']}: reads {operand} in cycle {row['cycle']}, overwritten after {held[operand]}")

    # The offset b of a translation row rides with its first product
    for row in range(3):
        reference_reads.append(min(plan["sums"][f"T{row}"]["cycles"]))
    first, last = plan["reference_first"], plan["reference_last"]
    if min(reference_reads) < first or max(reference_reads) > last:
        fail(f"reference pose read from cycle {min(reference_reads)} to {max(reference_reads)}, "
             f"outside its window {first} to {last}")
    if last - first > interval - 1:
        fail(f"reference window {first} to {last} is longer than the interval")

    # Registered outputs are decoded a cycle ahead from the state before an
    # issue, so none can fall on phase 1
    if knot_phase < 2:
        fail(f"knot reads start in cycle {knot_phase}, before cycle 2")
    if first < 2:
        fail(f"reference window starts in cycle {first}, before cycle 2")

    # The pose leaves once every entry is written and before any is overwritten
    for name in [f"O{r}{c}" for r in range(3) for c in range(3)] + [f"T{r}" for r in range(3)]:
        if not usable[name] <= pose_phase <= held[name]:
            fail(f"pose_valid in cycle {pose_phase}, {name} held from {usable[name]} to {held[name]}")

    return report(plan, rows)


def report(plan, rows):
    interval = plan["interval"]
    latency_to_pose = plan["latency_to_pose"]
    four_requests = latency_to_pose + 3 * interval
    group = max(4 * interval, four_requests - 1)
    if interval > INTERVAL_LIMIT:
        fail(f"interval {interval} over {INTERVAL_LIMIT}")
    if latency_to_pose > LATENCY_LIMIT:
        fail(f"L = {latency_to_pose} over {LATENCY_LIMIT}")
    if four_requests > FOUR_REQUEST_LIMIT:
        fail(f"L + 3 I = {four_requests} over {FOUR_REQUEST_LIMIT}")
    if group > GROUP_LIMIT:
        fail(f"full-rate group size {group} over {GROUP_LIMIT}")

    slots = plan["multipliers"] * interval
    print(f"{len(rows)} products on {plan['multipliers']} multipliers, interval I = {interval}")
    print(f"unit latency {plan['pose_phase']}, L = {latency_to_pose}, L + 3 I = {four_requests}, "
          f"full-rate group size {group}")
    print(f"multiplier occupancy {100 * len(rows) / slots:.1f}% ({len(rows)} of {slots} slots)")
    for text in errors:
        print("FAIL:", text)
    print(f"{'FAIL' if errors else 'PASS'} ({len(errors)} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
