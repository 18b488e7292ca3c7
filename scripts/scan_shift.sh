#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh   Shift simulation through every scan chain
# ------------------------------------------------------------------------------
# Usage: scan_shift.sh NETLIST CELL_MODELS WORK_DIR MACRO_MODEL...
# SIMULATE names the simulator command, which takes the top module first.
set -euo pipefail

if (($# < 3)); then
    echo "usage: scan_shift.sh NETLIST CELL_MODELS WORK_DIR MACRO_MODEL..." >&2
    exit 2
fi
netlist=$1
cells=$2
work=$3
shift 3
macros=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$netlist" "$cells" "${macros[@]}"; do
    if [[ ! -s $file ]]; then
        echo "scan_shift: missing $file" >&2
        exit 1
    fi
done
mkdir -p "$work"
netlist=$(readlink -f "$netlist")
cells=$(readlink -f "$cells")
for index in "${!macros[@]}"; do
    macros[index]=$(readlink -f "${macros[index]}")
done

# ------------------------------------------------------------------ chains
# Each chain is traced back from its scan output through buffers, inverters,
# lockup latches and scan flops to a scan input. Every SDFH flop inverts from
# SI to QN, so the polarity is the flop count plus the inverters, modulo two.
trace_status=0
python3 - "$netlist" "$cells" > "$work/chains.txt" <<'PYTHON' || trace_status=$?
import re
import sys

CHAINS = 8
netlist_text = open(sys.argv[1]).read()
cell_text = open(sys.argv[2]).read()

outputs = {}
for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", cell_text, re.S | re.M):
    outputs[name] = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
        outputs[name].update(pin.strip() for pin in declaration.split(","))


aliases = {}
drivers = {}
instances = {}
netlist_text = re.sub(r"//[^\n]*", "", netlist_text)
for statement in netlist_text.split(";"):
    statement = statement.strip()
    if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "wire", "inout"):
        continue
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=", 1)
        aliases[left.strip()] = right.strip()
        continue
    found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        continue
    cell, name, body = found.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)

scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
plain_flops = {name for name, (cell, _) in instances.items() if cell.startswith("DFF")}

errors = []
on_chain = {}
for chain in range(CHAINS):
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = 0
    latches = 0
    inverters = 0
    start = None
    seen = set()
    while True:
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            start = int(found.group(1))
            break
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            errors.append(f"chain {chain}: net {net} has no cell driver after {flops} flops")
            break
        name, pin = drivers[net]
        if name in seen:
            errors.append(f"chain {chain}: loop at {name}")
            break
        seen.add(name)
        cell, pins = instances[name]
        base = cell.split("_ASAP7")[0]
        if base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith("INV"):
            inverters += 1
            net = pins["A"]
        elif base.startswith("SDFH") and pin == "QN":
            flops += 1
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is also on chain {on_chain[name]}")
            on_chain[name] = chain
            net = pins["SI"]
        elif base.startswith("DLL") and pin == "Q":
            latches += 1
            net = pins["D"]
        else:
            errors.append(f"chain {chain}: passes through {cell} {name} pin {pin}")
            break
    if start is not None and start != chain:
        errors.append(f"chain {chain}: begins at scan_in[{start}]")
    invert = (flops + inverters) % 2
    print(f"{chain} {max(flops, 1)} {invert} {latches} {inverters} {start if start is not None else '-'}")

missing = sorted(scan_flops - set(on_chain))
for name in missing[:10]:
    errors.append(f"scan flop {name} is on no chain")
if len(missing) > 10:
    errors.append(f"... {len(missing) - 10} more scan flops on no chain")
if plain_flops:
    errors.append(f"{len(plain_flops)} flops without scan, such as {sorted(plain_flops)[0]}")

print(f"scan_shift: {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(plain_flops)} without scan", file=sys.stderr)
for error in errors:
    print(f"scan_shift: {error}", file=sys.stderr)
sys.exit(1 if errors else 0)
PYTHON

# ------------------------------------------------------------------ simulation
plusargs=()
while read -r chain length invert latches inverters start; do
    printf 'chain %s: %4d flops, %d lockup latches, %d inverters, from scan_in[%s]\n' \
        "$chain" "$length" "$latches" "$inverters" "$start"
    plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$work/chains.txt"

# The simulator writes its work files into the current folder.
cd "$work"
sim_status=0
$SIMULATE scan_shift_tb "$root/tests/scan_shift_tb.sv" "$netlist" "$cells" "${macros[@]}" \
    "${plusargs[@]}" > simulation.log 2>&1 || sim_status=$?
grep -E '^chain [0-9]+:|^SCAN ' simulation.log || true

result=$(grep -E '^SCAN (PASS|FAIL)' simulation.log | tail -n 1 || true)
if ((trace_status != 0)) || ((sim_status != 0)) || [[ $result != "SCAN PASS" ]]; then
    if [[ -z $result ]]; then
        tail -n 20 simulation.log >&2
    fi
    echo "scan_shift: FAIL (trace exit $trace_status, simulator exit $sim_status)"
    exit 1
fi
echo "scan_shift: PASS"
