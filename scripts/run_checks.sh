#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_checks.sh   Runs make targets in turn and counts the results
# ------------------------------------------------------------------------------
# Usage: run_checks.sh TARGET...
# Every target runs even after a failure; the last line counts them.
set -uo pipefail

passed=0
failed=0
failures=()
log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"

for target in "$@"; do
    log="$log_dir/${target}.log"
    start=$(date +%s)
    if make --no-print-directory "$target" >"$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    printf '%-28s %s  %4d s\n' "$target" "$status" $(( $(date +%s) - start ))
    if [ "$status" = FAIL ]; then
        tail -n 40 "$log" | sed 's/^/    /'
    fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
