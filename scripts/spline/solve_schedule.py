#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# solve_schedule.py   Modulo schedule of the spline unit by constraint solver
# ------------------------------------------------------------------------------
"""Usage: solve_schedule.py [options] OUT_PLAN

Writes the modulo schedule as a CP-SAT model in text form, runs OR-Tools'
sat_runner on it and writes the solution as a plan file. The model holds the
same rules as check_schedule.py. The objective is the pose phase, or with
--ports the number of sources wired to the multiplier operand ports, under
the bound on the pose phase. A plan given with --hint starts the search.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

import products

SAT_RUNNER = os.environ.get("SAT_RUNNER", "/opt/or-tools/bin/sat_runner")
UNBOUNDED = 10 ** 6


class Model:
    def __init__(self):
        self.variables = []
        self.constraints = []
        self.hint = {}

    def variable(self, name, low, high):
        self.variables.append((name, low, high))
        return len(self.variables) - 1

    def linear(self, terms, low, high):
        names = ", ".join(str(index) for index, _ in terms)
        weights = ", ".join(str(weight) for _, weight in terms)
        self.constraints.append(f"constraints {{ linear {{ vars: [{names}] coeffs: [{weights}] "
                                f"domain: [{low}, {high}] }} }}")

    def text(self, objective):
        lines = [f'variables {{ name: "{name}" domain: [{low}, {high}] }}' for name, low, high in self.variables]
        lines += self.constraints
        terms = ", ".join(str(index) for index in objective)
        lines.append(f"objective {{ vars: [{terms}] coeffs: [{', '.join('1' for _ in objective)}] }}")
        if self.hint:
            names = {name: index for index, (name, _, _) in enumerate(self.variables)}
            known = [(names[name], value) for name, value in self.hint.items() if name in names]
            lines.append(f"solution_hint {{ vars: [{', '.join(str(i) for i, _ in known)}] "
                         f"values: [{', '.join(str(v) for _, v in known)}] }}")
        return "\n".join(lines) + "\n"


def build(args):
    interval = args.interval
    latency = args.latency
    required = products.sums()
    last_cycle = args.pose_phase - latency
    model = Model()

    # ------------------------------------------------------------------ products and multipliers
    start, cycle, assigned = {}, {}, {}
    busy = {lane: [] for lane in range(args.multipliers)}
    for name, terms in required.items():
        count = len(terms)
        start[name] = model.variable(f"start_{name}", 1, last_cycle - count + 1)
        for k in range(count):
            cycle[(name, k)] = model.variable(f"cycle_{name}_{k}", 1, last_cycle)
            model.linear([(cycle[(name, k)], 1), (start[name], -1)], 0, count - 1)
        if count > 1:
            exprs = " ".join(f"exprs {{ vars: {cycle[(name, k)]} coeffs: 1 }}" for k in range(count))
            model.constraints.append(f"constraints {{ all_diff {{ {exprs} }} }}")

        # residue of the start, and its block of cycles once and again one interval on
        turn = model.variable(f"turn_{name}", 0, last_cycle // interval + 1)
        residue = model.variable(f"residue_{name}", 0, interval - 1)
        model.linear([(start[name], 1), (turn, -interval), (residue, -1)], 0, 0)
        literals = []
        for lane in range(args.multipliers):
            literal = model.variable(f"lane_{name}_{lane}", 0, 1)
            assigned[(name, lane)] = literal
            literals.append(literal)
            for offset in (0, interval):
                model.constraints.append(
                    f"constraints {{ enforcement_literal: {literal} interval {{ "
                    f"start {{ vars: {residue} coeffs: 1 offset: {offset} }} "
                    f"end {{ vars: {residue} coeffs: 1 offset: {offset + count} }} size {{ offset: {count} }} }} }}")
                busy[lane].append(len(model.constraints) - 1)
        model.constraints.append(f"constraints {{ exactly_one {{ literals: [{', '.join(map(str, literals))}] }} }}")
    for lane, intervals in busy.items():
        model.constraints.append(f"constraints {{ no_overlap {{ intervals: [{', '.join(map(str, intervals))}] }} }}")

    # the powers of u stay on multiplier 0
    model.linear([(assigned[("U2", 0)], 1)], 1, 1)
    model.linear([(assigned[("U3", 0)], 1)], 1, 1)

    # ------------------------------------------------------------------ phases
    knot_phase = model.variable("knot_phase", 2, 12)
    reference_first = model.variable("reference_first", 2, args.pose_phase)
    reference_last = model.variable("reference_last", 2, args.pose_phase)
    pose_phase = model.variable("pose_phase", 1, args.pose_phase)
    model.linear([(reference_last, 1), (reference_first, -1)], 0, interval - 1)
    model.linear([(start["U3"], 1)], 1, interval - latency)

    # ------------------------------------------------------------------ dependencies and lifetimes
    for name, terms in required.items():
        for k, (_, left, right) in enumerate(terms):
            time = cycle[(name, k)]
            for operand in {left, right}:
                source = products.kind(operand)
                if source == "sum":
                    count = len(required[operand])
                    model.linear([(time, 1), (start[operand], -1)], latency + count - 1,
                                 latency - 1 + interval + count - 1)
                elif source == "knot":
                    knot = int(operand[1])
                    if args.deltas_from_bus and operand[0] == "D":
                        model.linear([(time, 1), (knot_phase, -1)], 1 + knot, 1 + knot)
                    else:
                        model.linear([(time, 1), (knot_phase, -1)], 2 + knot, 1 + knot + interval)
                elif source == "input":
                    model.linear([(time, 1)], 1, interval)
                elif source == "basis":
                    model.linear([(time, 1), (start["U3"], -1)], latency + 1, latency + interval)
                elif source == "matrix":
                    for product in products.MATRIX_PRODUCTS[operand]:
                        model.linear([(time, 1), (start[product], -1)], latency, latency - 1 + interval)
                elif source == "reference":
                    model.linear([(time, 1), (reference_first, -1)], 0, UNBOUNDED)
                    model.linear([(time, 1), (reference_last, -1)], -UNBOUNDED, 0)
    for name in required:
        if name[0] in "OT" and name[1].isdigit():
            count = len(required[name])
            model.linear([(pose_phase, 1), (start[name], -1)], latency + count - 1, latency - 1 + interval + count - 1)

    # ------------------------------------------------------------------ operand ports
    objective = [pose_phase]
    orientation = {}
    uses = {}
    if args.ports:
        sources = sorted({operand for terms in required.values() for _, left, right in terms for operand in (left, right)})
        for operand in sources:
            for lane in range(args.multipliers):
                for port in "ab":
                    uses[(operand, lane, port)] = model.variable(f"use_{port}_{operand}_{lane}", 0, 1)
        for name, terms in required.items():
            for k, (_, left, right) in enumerate(terms):
                swap = model.variable(f"swap_{name}_{k}", 0, 1)
                orientation[(name, k)] = swap
                for lane in range(args.multipliers):
                    on = assigned[(name, lane)]
                    model.linear([(uses[(left, lane, "a")], 1), (on, -1), (swap, 1)], 0, 2)
                    model.linear([(uses[(right, lane, "b")], 1), (on, -1), (swap, 1)], 0, 2)
                    model.linear([(uses[(right, lane, "a")], 1), (on, -1), (swap, -1)], -1, 2)
                    model.linear([(uses[(left, lane, "b")], 1), (on, -1), (swap, -1)], -1, 2)
        objective = list(uses.values())

    if args.hint:
        hint = products.load_plan(args.hint)
        for name, entry in hint["sums"].items():
            model.hint[f"start_{name}"] = min(entry["cycles"])
            for k, value in enumerate(entry["cycles"]):
                model.hint[f"cycle_{name}_{k}"] = value
                model.hint[f"swap_{name}_{k}"] = entry["swap"][k]
            for lane in range(args.multipliers):
                model.hint[f"lane_{name}_{lane}"] = int(entry["multiplier"] == lane)
        for key in ("knot_phase", "reference_first", "reference_last", "pose_phase"):
            model.hint[key] = hint[key]
    return model, objective


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("out")
    parser.add_argument("--interval", type=int, default=22)
    parser.add_argument("--multipliers", type=int, default=6)
    parser.add_argument("--latency", type=int, default=3, help="multiplier latency in cycles")
    parser.add_argument("--pose-phase", type=int, default=42, help="latest cycle of the unit's pose_valid")
    parser.add_argument("--fixed-stages", type=int, default=7)
    parser.add_argument("--deltas-from-bus", action="store_true")
    parser.add_argument("--ports", action="store_true", help="minimize the sources on the operand ports")
    parser.add_argument("--hint")
    parser.add_argument("--seconds", type=float, default=600)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    model, objective = build(args)
    work = pathlib.Path(args.out + ".solve")
    work.mkdir(parents=True, exist_ok=True)
    (work / "model.txt").write_text(model.text(objective))
    parameters = f"max_time_in_seconds:{args.seconds},num_workers:{args.workers}"
    run = subprocess.run([SAT_RUNNER, "--input", str(work / "model.txt"), "--output", str(work / "response.txt"),
                          f"--params={parameters}"], capture_output=True, text=True)
    (work / "solver.log").write_text(run.stdout + run.stderr)
    response = (work / "response.txt").read_text() if (work / "response.txt").exists() else ""
    status = re.search(r"status: (\w+)", response)
    values = [int(v) for v in re.findall(r"solution: (-?\d+)", response)]
    print(f"{args.out}: {status.group(1) if status else 'no answer'}")
    if not values:
        return 1

    solution = {name: values[index] for index, (name, _, _) in enumerate(model.variables)}
    plan = {
        "interval": args.interval,
        "multipliers": args.multipliers,
        "latency": args.latency,
        "knot_phase": solution["knot_phase"],
        "delta_from_bus": args.deltas_from_bus,
        "pose_phase": solution["pose_phase"],
        "reference_first": solution["reference_first"],
        "reference_last": solution["reference_last"],
        "fixed_stages": args.fixed_stages,
        "sums": {},
    }
    for name, terms in products.sums().items():
        lane = next(m for m in range(args.multipliers) if solution[f"lane_{name}_{m}"])
        plan["sums"][name] = {
            "multiplier": lane,
            "cycles": [solution[f"cycle_{name}_{k}"] for k in range(len(terms))],
            "swap": [solution.get(f"swap_{name}_{k}", 0) for k in range(len(terms))],
        }
    pathlib.Path(args.out).write_text(json.dumps(plan, indent=4) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
