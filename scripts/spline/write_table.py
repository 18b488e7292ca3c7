#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# write_table.py   Written spline schedule from the solved plan
# ------------------------------------------------------------------------------
"""Usage: write_table.py PLAN OUT.rst"""

import pathlib
import sys

import products

SIGNS = {1: "plus", -1: "minus"}


def table(header, rows, intro):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    plan = products.load_plan(sys.argv[1])
    rows = products.product_rows(plan)
    interval = plan["interval"]
    four_requests = plan["latency_to_pose"] + 3 * interval
    group = max(4 * interval, four_requests - 1)
    slots = plan["multipliers"] * interval

    text = [
        "=================================",
        "Narew-RIP Spline Unit Schedule",
        "=================================",
        "",
        "-------------",
        "1  Schedule",
        "-------------",
        "",
        f"The spline unit computes one pose with {len(rows)} products on {plan['multipliers']} shared 18 x 18",
        f"multipliers and accepts a new request every {interval} cycles. Cycles are counted from",
        "the issue handshake (cycle 0). A product in cycle t reads its operands in",
        f"cycle t, and its rounded sum can be read from cycle (last product) + {plan['latency']}. The",
        "register of a sum holds it for one interval, until the next request",
        "overwrites it. A multiplier runs one product in each cycle modulo the",
        "interval, so the requests in flight never meet on a multiplier.",
        "",
    ]
    delta_note = "taken from the read data in the cycle after each read" if plan["delta_from_bus"] else "held"
    figures = [
        ("Multipliers", plan["multipliers"]),
        ("Issue interval I", f"{interval} cycles"),
        ("Multiplier latency", f"{plan['latency']} cycles"),
        ("Knot reads", f"cycles {plan['knot_phase']} to {plan['knot_phase'] + 3}, deltas {delta_note}"),
        ("Basis weights loaded", f"cycle {plan['basis_phase']}"),
        ("Reference pose read", f"cycles {plan['reference_first']} to {plan['reference_last']}"),
        ("``pose_valid`` of the unit", f"cycle {plan['pose_phase']}"),
        ("Fixed register stages", plan["fixed_stages"]),
        ("Latency L", f"{plan['latency_to_pose']} cycles"),
        ("L + 3 I", f"{four_requests} cycles"),
        ("Full-rate group size", f"{group} points"),
        ("Multiplier occupancy", f"{100 * len(rows) / slots:.1f} % ({len(rows)} of {slots} slots)"),
    ]
    text += table(["Figure", "Value"], figures, "The figures of the schedule are listed below.")
    text += [
        "------------",
        "2  Products",
        "------------",
        "",
        "Operands are named as in the Narew-RIP Interface Specification, section 8.",
        "u, U2 and U3 are the powers of the position, B0 to B3 and C1 to C3 the basis",
        "and cumulative weights, Q0 the quaternion of knot 0, D1 to D3 the deltas and",
        "p0 to p3 the positions of knots 0 to 3, and A the reference rotation. The",
        "matrix entries M are formed from the P products without a multiplier.",
        "",
    ]
    product_table = [(row["cycle"], row["multiplier"], SIGNS[row["sign"]], row["left"], row["right"], row["sum"])
                     for row in rows]
    text += table(["Cycle", "Multiplier", "Sign", "Left", "Right", "Sum"], product_table,
                  "Each product of one request is listed below in cycle order.")
    pathlib.Path(sys.argv[2]).write_text("\n".join(text))


if __name__ == "__main__":
    main()
