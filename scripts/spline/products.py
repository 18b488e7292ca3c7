# ------------------------------------------------------------------------------
# products.py   Products of one pose and the RTL names of their operands
# ------------------------------------------------------------------------------
"""Sums of products of the spline arithmetic, shared by the solver, the checker
and the writers.

A sum is a list of (sign, left, right) products. Operand and sum names follow
the written schedule: u, U2, U3, B0..B3, C1..C3 (basis), Q0w..Q0z (quaternion of
knot 0), D1x..D3z (deltas of knots 1 to 3), p0x..p3z (knot positions), Posx..Posz,
H1x..H3z, W1..W3, Fw..Rz (quaternions), Pxx..Pwz, M00..M22 (rotation matrix),
A00..A22 (reference rotation), O00..O22 and T0..T2 (pose entries).
"""

import json
import pathlib

COMPONENTS = "wxyz"
AXES = "xyz"

# Entries of the rotation matrix, each formed from two P products without a
# multiplier
MATRIX_PRODUCTS = {
    "M00": ("Pyy", "Pzz"), "M01": ("Pxy", "Pwz"), "M02": ("Pxz", "Pwy"),
    "M10": ("Pxy", "Pwz"), "M11": ("Pxx", "Pzz"), "M12": ("Pyz", "Pwx"),
    "M20": ("Pxz", "Pwy"), "M21": ("Pyz", "Pwx"), "M22": ("Pxx", "Pyy"),
}


def quaternion_product(left, right, name):
    """Components of left (x) right, each a list of (sign, left, right)."""
    a = dict(zip(COMPONENTS, left))
    b = dict(zip(COMPONENTS, right))
    return {
        name + "w": [(+1, a["w"], b["w"]), (-1, a["x"], b["x"]), (-1, a["y"], b["y"]), (-1, a["z"], b["z"])],
        name + "x": [(+1, a["w"], b["x"]), (+1, a["x"], b["w"]), (+1, a["y"], b["z"]), (-1, a["z"], b["y"])],
        name + "y": [(+1, a["w"], b["y"]), (-1, a["x"], b["z"]), (+1, a["y"], b["w"]), (+1, a["z"], b["x"])],
        name + "z": [(+1, a["w"], b["z"]), (+1, a["x"], b["y"]), (-1, a["y"], b["x"]), (+1, a["z"], b["w"])],
    }


def sums():
    """Every sum of one pose, in the order of the plan file."""
    result = {}
    result["U2"] = [(+1, "u", "u")]
    result["U3"] = [(+1, "U2", "u")]
    for axis in AXES:
        result["Pos" + axis] = [(+1, f"B{knot}", f"p{knot}{axis}") for knot in range(4)]
    for knot in (1, 2, 3):
        for axis in AXES:
            result[f"H{knot}{axis}"] = [(+1, f"C{knot}", f"D{knot}{axis}")]
        result[f"W{knot}"] = [(-1, f"H{knot}{axis}", f"H{knot}{axis}") for axis in AXES]

    def exponential(knot):
        return (f"W{knot}", f"H{knot}x", f"H{knot}y", f"H{knot}z")

    result.update(quaternion_product([f"Q0{c}" for c in COMPONENTS], exponential(1), "F"))
    result.update(quaternion_product(exponential(2), exponential(3), "G"))
    result.update(quaternion_product([f"F{c}" for c in COMPONENTS], [f"G{c}" for c in COMPONENTS], "R"))
    for pair in ("xx", "yy", "zz", "xy", "xz", "yz", "wx", "wy", "wz"):
        result["P" + pair] = [(+1, "R" + pair[0], "R" + pair[1])]
    for row in range(3):
        for column in range(3):
            result[f"O{row}{column}"] = [(+1, f"A{row}{k}", f"M{k}{column}") for k in range(3)]
        result[f"T{row}"] = [(+1, f"A{row}{k}", "Pos" + AXES[k]) for k in range(3)]
    return result


def kind(operand):
    """Where an operand comes from: sum, knot, reference, input, basis or matrix."""
    if operand == "u":
        return "input"
    if operand[0] in "BC" and len(operand) == 2:
        return "basis"
    if operand[0] == "M" and len(operand) == 3:
        return "matrix"
    if operand[0] == "A" and len(operand) == 3:
        return "reference"
    if operand[0] in "pDQ" and operand[1].isdigit():
        return "knot"
    return "sum"


def rtl_name(operand):
    """Source code of an operand or sum in the RTL package."""
    if operand == "u":
        return "SRC_U"
    if operand in ("U2", "U3") or operand[0] == "W":
        return "SRC_" + operand
    if operand[0] in "BC" and len(operand) == 2:
        return "SRC_" + operand
    if operand.startswith("Q0"):
        return "SRC_Q_" + operand[2].upper()
    if operand[0] == "D" and operand[1].isdigit():
        # every knot's delta is taken from the read data, in its own cycle
        return "SRC_D_" + operand[2].upper()
    if operand[0] == "p" and operand[1].isdigit():
        return f"SRC_K{operand[1]}_{operand[2].upper()}"
    if operand.startswith("Pos"):
        return "SRC_POS_" + operand[3].upper()
    if operand[0] == "H":
        return f"SRC_H{operand[1]}_{operand[2].upper()}"
    if operand[0] in "FGR" and len(operand) == 2:
        return f"SRC_{operand[0]}_{operand[1].upper()}"
    if operand[0] == "P" and len(operand) == 3:
        return "SRC_P_" + operand[1:].upper()
    if operand[0] in "MA" and len(operand) == 3:
        return f"SRC_{operand[0]}_{operand[1:]}"
    if operand[0] == "O":
        return "SRC_OUT_" + operand[1:]
    if operand[0] == "T":
        return "SRC_T_" + operand[1:]
    raise ValueError(f"no RTL name for {operand}")


# Value registers that the multipliers write, then the other sources, in the
# order of their codes
VALUES = (["U2", "U3"] + [f"Pos{a}" for a in AXES] + [f"H{k}{a}" for k in "123" for a in AXES]
          + ["W1", "W2", "W3"] + [f"{q}{c}" for q in "FGR" for c in COMPONENTS]
          + ["P" + pair for pair in ("xx", "yy", "zz", "xy", "xz", "yz", "wx", "wy", "wz")]
          + [f"O{r}{c}" for r in range(3) for c in range(3)] + ["T0", "T1", "T2"])
OTHERS = (["u", "B0", "B1", "B2", "B3", "C1", "C2", "C3"] + [f"Q0{c}" for c in COMPONENTS]
          + ["D1x", "D1y", "D1z"] + [f"p{k}{a}" for k in range(4) for a in AXES]
          + [f"M{r}{c}" for r in range(3) for c in range(3)]
          + [f"A{r}{c}" for r in range(3) for c in range(3)])

def codes():
    """RTL source name to code."""
    return {rtl_name(name): code for code, name in enumerate(VALUES + OTHERS)}


def rounding(sum_name):
    """Rounding mode of the multiplier for a sum."""
    if sum_name[0] == "H":
        return "ROUND_Q17"
    if sum_name[0] == "W":
        return "ROUND_W"
    if sum_name[0] == "O":
        return "ROUND_ENTRY"
    if sum_name[0] == "T":
        return "ROUND_SHIFT"
    return "ROUND_Q16"


def load_plan(path):
    """A plan file with its derived phases."""
    plan = json.loads(pathlib.Path(path).read_text())
    plan["basis_phase"] = max(plan["sums"]["U3"]["cycles"]) + plan["latency"]
    plan["latency_to_pose"] = plan["pose_phase"] + plan["fixed_stages"]
    return plan


def product_rows(plan):
    """One row per product: cycle, multiplier, sign, left, right, sum, place."""
    rows = []
    products = sums()
    for name, entry in plan["sums"].items():
        terms = products[name]
        order = sorted(range(len(terms)), key=lambda k: entry["cycles"][k])
        for position, k in enumerate(order):
            sign, left, right = terms[k]
            if entry["swap"][k]:
                left, right = right, left
            if len(terms) == 1:
                place = "ONLY"
            elif position == 0:
                place = "FIRST"
            elif position == len(terms) - 1:
                place = "LAST"
            else:
                place = "MIDDLE"
            rows.append({"cycle": entry["cycles"][k], "multiplier": entry["multiplier"], "sign": sign,
                         "left": left, "right": right, "sum": name, "place": place})
    return sorted(rows, key=lambda row: (row["cycle"], row["multiplier"]))
