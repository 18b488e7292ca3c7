#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check.sh   Schedule check and RTL tables against the solved plan
# ------------------------------------------------------------------------------
# Usage: check.sh [PLAN]
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

cd "$(dirname "$0")/../.."
plan=${1:-scripts/spline/schedule.json}
out=${SPLINE_CHECK_DIR:-build/spline_schedule}
status=0

mkdir -p "$out"

# ------------------------------------------------------------------ schedule
python3 scripts/spline/check_schedule.py "$plan" || status=1

# ------------------------------------------------------------------ generated tables
if ! python3 scripts/spline/write_rtl.py "$plan" rtl "$out"; then
    status=1
fi
for file in rip_spline_pkg.sv rip_spline_schedule.sv rip_spline.sv; do
    if ! diff -u "rtl/$file" "$out/$file" > "$out/$file.diff"; then
        echo "FAIL: rtl/$file differs from the tables of $plan (see $out/$file.diff)"
        status=1
    fi
done

if ! python3 scripts/spline/write_table.py "$plan" "$out/spline_schedule.rst"; then
    status=1
fi
if ! diff -u doc/spline_schedule.rst "$out/spline_schedule.rst" > "$out/spline_schedule.rst.diff"; then
    echo "FAIL: doc/spline_schedule.rst differs from $plan (see $out/spline_schedule.rst.diff)"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "spline schedule: PASS"
else
    echo "spline schedule: FAIL"
fi
exit $status
