#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove_cones.sh   Prove pairs of combinational cones equal, output by output
# ------------------------------------------------------------------------------
# usage: prove_cones.sh DIR
#
# DIR/in holds golden.v and candidate.v, each a module 'cones' with the same
# inputs and outputs y0, y1, ..., and liberty.txt, one cell library a line.
# Exit 0: every output pair is equal. Exit 1: some differ, and DIR/failing.txt
# names them, one a line; the rest are not proven by this run. Any other exit
# is an error, and a run without an answer is one too.
set -euo pipefail

if (($# != 1)); then
    echo "usage: prove_cones.sh DIR" >&2
    exit 2
fi
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
work=$(readlink -f "$1")
for file in golden.v candidate.v liberty.txt; do
    if [[ ! -s $work/in/$file ]]; then
        echo "prove_cones.sh: missing $work/in/$file" >&2
        exit 2
    fi
done
rm -f "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/failing.txt"

libraries=()
while read -r library; do
    [[ -n $library ]] && libraries+=(--lib "$library")
done < "$work/in/liberty.txt"

cd "$work"
status=0
eqcheck in/golden.v in/candidate.v --top cones --mode strict "${libraries[@]}" \
    --threads "${PROVE_CONES_THREADS:-4}" --wall "${PROVE_CONES_WALL_S:-600}" \
    --report report.json --log eqcheck.log > eqcheck.out 2>&1 || status=$?

case $status in
    0)
        exit 0 ;;
    1)
        # The first difference is refuted; the diagnosis lists the others that
        # it found. Every one named is dropped, and the caller proves the rest
        # again, so only a clean run proves anything.
        python3 - report.json failing.txt <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
names = set()
for item in (report.get("comparison") or {}).get("differences") or []:
    names.add(item["golden"])
for item in (report.get("diagnosis") or {}).get("failing") or []:
    names.add(item["golden"])
if not names:
    sys.exit("prove_cones.sh: the checker found a difference and named no output")
with open(sys.argv[2], "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(names)))
EOF
        exit 1 ;;
    *)
        echo "prove_cones.sh: the checker ended with exit $status (0 equal, 1 different; anything else is no answer)" >&2
        tail -n 20 eqcheck.out >&2
        exit 3 ;;
esac
