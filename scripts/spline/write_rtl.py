#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# write_rtl.py   Spline RTL tables from the solved schedule
# ------------------------------------------------------------------------------
"""Usage: write_rtl.py PLAN RTL_DIR OUT_DIR

Reads rip_spline_pkg.sv, rip_spline_schedule.sv and rip_spline.sv from RTL_DIR,
replaces their schedule constants, operation table and operand selection by
those of PLAN, and writes the three files to OUT_DIR. With OUT_DIR equal to
RTL_DIR the RTL is updated in place.
"""

import pathlib
import re
import sys

import products

RULE = "    // " + "-" * 72


def schedule_constants(plan):
    interval = plan["interval"]
    values = {
        "MULTIPLIERS": plan["multipliers"],
        "INTERVAL": interval,
        "AGES": plan["pose_phase"] // interval + 1,
        "KNOT_PHASE": plan["knot_phase"],
        "BASIS_PHASE": plan["basis_phase"],
        "POSE_PHASE": plan["pose_phase"],
        "REF_FIRST": plan["reference_first"],
        "REF_LAST": plan["reference_last"],
    }
    return "".join(f"    localparam int {name:11} = {value};\n" for name, value in values.items())


def source_codes():
    codes = products.codes()
    width = max(len(name) for name in codes)
    lines = [f"    localparam int VALUES  = {len(products.VALUES)};\n",
             f"    localparam int SOURCES = {len(codes)};\n", "\n"]
    lines += [f"    localparam source_t {name:{width}} = 7'd{code};\n" for name, code in codes.items()]
    return "".join(lines)


def value_lanes(plan):
    lanes = [str(plan["sums"][name]["multiplier"]) for name in products.VALUES]
    rows = [", ".join(lanes[start:start + 10]) for start in range(0, len(lanes), 10)]
    body = ",\n".join("        " + row for row in rows)
    return f"    localparam int VALUE_LANE [VALUES] = '{{\n{body}\n    }};\n"


def offset_lanes(plan):
    lanes = {plan["sums"][f"T{row}"]["multiplier"] for row in range(3)}
    bits = ", ".join("1'b1" if lane in lanes else "1'b0" for lane in range(plan["multipliers"]))
    return f"    localparam bit LANE_OFFSET [MULTIPLIERS] = '{{{bits}}};\n"


def operation_table(plan):
    interval = plan["interval"]
    rows = products.product_rows(plan)
    text = []
    for lane in range(plan["multipliers"]):
        text.append("    always_comb begin\n")
        text.append("        case (phase)\n")
        for row in sorted((r for r in rows if r["multiplier"] == lane), key=lambda r: r["cycle"] % interval):
            label = f"5'd{row['cycle'] % interval}:"
            age = row["cycle"] // interval
            sign = "MINUS" if row["sign"] < 0 else "PLUS"
            left = products.rtl_name(row["left"]) + ","
            right = products.rtl_name(row["right"]) + ","
            text.append(f"            {label:8}step[{lane}] = op(active[{age}], {left:12} {right:12} {sign + ',':6} "
                        f"{row['place'] + ',':7} {products.rounding(row['sum']) + ',':12} "
                        f"{products.rtl_name(row['sum'])});\n")
        text.append(f"            default: step[{lane}] = IDLE;\n")
        text.append("        endcase\n")
        text.append("    end\n")
        text.append("\n")
    return "".join(text).rstrip("\n") + "\n"


def operand_selection(plan):
    codes = products.codes()
    rows = products.product_rows(plan)
    text = []
    for lane in range(plan["multipliers"]):
        for port, side in (("a", "left"), ("b", "right")):
            names = sorted({products.rtl_name(r[side]) for r in rows if r["multiplier"] == lane}, key=codes.get)
            text.append("    always_comb begin\n")
            text.append(f"        case (step[{lane}].{port})\n")
            for name in names:
                text.append(f"            {name + ':':12} operand_{port}[{lane}] = source[{name}];\n")
            text.append(f"            {'default:':12} operand_{port}[{lane}] = '0;\n")
            text.append("        endcase\n")
            text.append("    end\n")
            text.append("\n")
    return "".join(text)


def replace(text, pattern, new, name):
    result, count = re.subn(pattern, lambda match: new, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"write_rtl.py: {name} not found")
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    plan = products.load_plan(sys.argv[1])
    rtl = pathlib.Path(sys.argv[2])
    out = pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)

    package = (rtl / "rip_spline_pkg.sv").read_text()
    package = replace(package, r"^    localparam int MULTIPLIERS .*?^    localparam int REF_LAST .*?\n",
                      schedule_constants(plan), "schedule constants")
    package = replace(package, r"^    localparam int VALUES .*?\n\n(?:    localparam source_t SRC_\w+ += 7'd\d+;\n)+",
                      source_codes(), "source codes")
    package = replace(package, r"^    localparam int VALUE_LANE .*?^    \};\n", value_lanes(plan), "VALUE_LANE")
    package = replace(package, r"^    localparam bit LANE_OFFSET .*?\n", offset_lanes(plan), "LANE_OFFSET")

    schedule = (rtl / "rip_spline_schedule.sv").read_text()
    schedule = replace(schedule, r"^    always_comb begin\n        case \(phase\).*?(?=^endmodule)",
                       operation_table(plan) + "\n", "operation table")

    spline = (rtl / "rip_spline.sv").read_text()
    title = RULE + "\n    // Operand selection\n" + RULE + "\n"
    start = spline.index(title) + len(title)
    first = spline.index("    always_comb begin\n", start)
    end = spline.index(RULE + "\n    // Value registers")
    spline = spline[:first] + operand_selection(plan) + spline[end:]

    (out / "rip_spline_pkg.sv").write_text(package)
    (out / "rip_spline_schedule.sv").write_text(schedule)
    (out / "rip_spline.sv").write_text(spline)


if __name__ == "__main__":
    main()
