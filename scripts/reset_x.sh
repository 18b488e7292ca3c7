#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_x.sh   Four-state reset simulation of one level
# ------------------------------------------------------------------------------
# Usage: reset_x.sh rip_part|rip_top WORK_DIR SOURCE...
# SIMULATE names the simulator command, which takes the top module first.
# The sources are the level's RTL and models, or its netlist and cell models.
set -euo pipefail

if (($# < 3)); then
    echo "usage: reset_x.sh rip_part|rip_top WORK_DIR SOURCE..." >&2
    exit 2
fi
level=$1
work=$2
shift 2
run="$level in $(basename "$work")"
root=$(cd "$(dirname "$0")/.." && pwd)

case $level in
    rip_part) defines=() ;;
    rip_top)  defines=(+define+RESET_X_TOP) ;;
    *)        echo "reset_x: unknown level $level" >&2; exit 2 ;;
esac

sources=()
for file in "$@"; do
    if [[ ! -s $file ]]; then
        echo "reset_x: $run: missing $file" >&2
        echo "reset_x: $run: FAIL (not run)"
        exit 1
    fi
    sources+=("$(readlink -f "$file")")
done
mkdir -p "$work"

# ------------------------------------------------------------------ simulation
# The simulator's own work files stay in the work folder.
cd "$work"
status=0
$SIMULATE reset_x_tb "${defines[@]}" "$root/tests/reset_x_tb.sv" "${sources[@]}" > simulation.log 2>&1 || status=$?
grep -E ' ns: | unknown in |^RESET X ' simulation.log || true

result=$(grep -E '^RESET X (PASS|FAIL)' simulation.log | tail -n 1 || true)
if ((status != 0)) || [[ $result != "RESET X PASS" ]]; then
    if [[ -z $result ]]; then
        tail -n 20 simulation.log >&2
    fi
    echo "reset_x: $run: FAIL (simulator exit $status)"
    exit 1
fi
echo "reset_x: $run: PASS"
