#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove.sh   Prove one level's netlist equal to its RTL
# ------------------------------------------------------------------------------
set -euo pipefail

usage="usage: prove.sh --top T --netlist V --work DIR --hints DIR [--lib L]... [--clock C]...
       [--drop-port P]... [--blackbox M]... [--threads N] [--wall-s S] [--rss-gb G] [--no-scan] -- SOURCE..."

libraries=()
clocks=()
drop_ports=()
blackboxes=()
threads=4
wall_s=900
rss_gb=24
scan=1
while (($#)); do
    case $1 in
        --top)       top=$2; shift 2 ;;
        --netlist)   netlist=$2; shift 2 ;;
        --work)      work=$2; shift 2 ;;
        --hints)     hints=$2; shift 2 ;;
        --lib)       libraries+=("$2"); shift 2 ;;
        --clock)     clocks+=("$2"); shift 2 ;;
        --drop-port) drop_ports+=("$2"); shift 2 ;;
        --blackbox)  blackboxes+=("$2"); shift 2 ;;
        --threads)   threads=$2; shift 2 ;;
        --wall-s)    wall_s=$2; shift 2 ;;
        --rss-gb)    rss_gb=$2; shift 2 ;;
        --no-scan)   scan=0; shift ;;
        --)          shift; break ;;
        *)           echo "$usage" >&2; exit 2 ;;
    esac
done
sources=("$@")
if [[ -z ${top:-} || -z ${netlist:-} || -z ${work:-} || -z ${hints:-} || ${#sources[@]} -eq 0 ]]; then
    echo "$usage" >&2
    exit 2
fi
if [[ ! -s $netlist || ! -d $hints ]]; then
    echo "prove.sh: missing netlist $netlist or synthesis stages $hints" >&2
    exit 2
fi

# ------------------------------------------------------------------ folders
# eqcheck refuses a path through a symbolic link and an input in its own
# folder, so it runs in the resolved work folder with its inputs in in/.
mkdir -p "$work"
work=$(readlink -f "$work")
hints=$(readlink -f "$hints")
netlist=$(readlink -f "$netlist")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/difference.vcd"
mkdir -p "$work/in"

# ------------------------------------------------------------------ reference
reference_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for box in "${blackboxes[@]}"; do
    reference_options+=(--blackbox "$box")
done
for port in "${drop_ports[@]}"; do
    reference_options+=(--remove-port "$port")
done
gatesyn ref "${reference_options[@]}" "${sources[@]}" > "$work/in/ref.log" 2>&1 || {
    cat "$work/in/ref.log" >&2
    exit 4
}

# ------------------------------------------------------------------ hints
# The synthesis stages instantiate the boxes without defining them, and
# eqcheck then reads no stage ("defined nowhere"). A copy of the stages with
# the reference's box definitions appended serves as the hints.
if ((${#blackboxes[@]})); then
    if [[ ! -s $work/in/ref.v.boxes ]]; then
        echo "prove.sh: the reference wrote no box definitions" >&2
        exit 4
    fi
    mkdir -p "$work/in/stages"
    for stage in "$hints"/*; do
        cp "$stage" "$work/in/stages/"
        if [[ $stage == *.v ]]; then
            cat "$work/in/ref.v.boxes" >> "$work/in/stages/$(basename "$stage")"
        fi
    done
    hints="$work/in/stages"
fi

# ------------------------------------------------------------------ candidate
# The flow drives the scan outputs from the stitched chains while the RTL
# ties them low, so they are taken off both sides.
if ((${#drop_ports[@]})); then
    python3 "$(dirname "$0")/prove_drop_port.py" "$netlist" "$work/in/net.v" "$top" "${drop_ports[@]}"
else
    cp "$netlist" "$work/in/net.v"
fi

# ------------------------------------------------------------------ job
quote_list() {
    local joined=""
    for item in "$@"; do
        joined+="${joined:+, }'$item'"
    done
    printf '%s' "$joined"
}
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(quote_list "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list "${clocks[@]}")|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL_S@|$wall_s|" \
    -e "s|@RSS_GB@|$rss_gb|" \
    "$(dirname "$0")/prove_job.yaml" > "$work/job.yaml"
# A piece of logic proved alone has no scan_en to hold.
if ((scan == 0)); then
    sed -i '/^constants: {scan_en: 0}$/d' "$work/job.yaml"
    grep -q '^constants:' "$work/job.yaml" && { echo "prove.sh: the scan constant is still in the job" >&2; exit 2; }
fi

# ------------------------------------------------------------------ proof
# Only exit 0 is a pass. A real difference can also end as 2, no answer.
checker=${PROVE:-eqcheck --config}
cd "$work"
status=0
$checker job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis|Found difference' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
if [[ -s report.json ]]; then
    python3 -c 'import json, sys
report = json.load(open("report.json"))
resources = report.get("resources") or {}
print("prove %s: %s, exit %s, %.1f s wall, %s MB peak" % (sys.argv[1], report.get("verdict"),
      report.get("exit_code"), resources.get("wall_s", 0.0), resources.get("peak_rss_mb")))' "$top"
fi
exit $status
