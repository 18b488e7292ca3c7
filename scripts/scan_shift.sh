#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh   Shift simulation through every scan chain
# ------------------------------------------------------------------------------
# Usage: scan_shift.sh NETLIST[,NETLIST...] CELL_MODELS WORK_DIR MACRO_MODEL...
# SIMULATE names the simulator command, which takes the top module first.
# SCAN_TOP names the level (rip_part, the default, or rip_top); the top's
# chains pass through the partition, whose netlist comes second.
set -euo pipefail

if (($# < 3)); then
    echo "usage: scan_shift.sh NETLIST[,NETLIST...] CELL_MODELS WORK_DIR MACRO_MODEL..." >&2
    exit 2
fi
IFS=, read -ra netlists <<< "$1"
cells=$2
work=$3
shift 3
macros=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
top=${SCAN_TOP:-rip_part}
case $top in
    rip_part) wrapper=$root/tests/scan_shift_part.sv ;;
    rip_top)  wrapper=$root/tests/scan_shift_top.sv ;;
    *) echo "scan_shift: unknown level $top" >&2; exit 2 ;;
esac

for file in "${netlists[@]}" "$cells" "${macros[@]}"; do
    if [[ ! -s $file ]]; then
        echo "scan_shift: missing $file" >&2
        exit 1
    fi
done
mkdir -p "$work"
for index in "${!netlists[@]}"; do
    netlists[index]=$(readlink -f "${netlists[index]}")
done
cells=$(readlink -f "$cells")
for index in "${!macros[@]}"; do
    macros[index]=$(readlink -f "${macros[index]}")
done

# ------------------------------------------------------------------ chains
trace_status=0
python3 "$root/scripts/scan_chains.py" "$top" "$(IFS=,; echo "${netlists[*]}")" "$cells" \
    > "$work/chains.txt" || trace_status=$?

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
$SIMULATE scan_shift_tb "$root/tests/scan_shift_tb.sv" "$wrapper" "${netlists[@]}" "$cells" "${macros[@]}" \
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
