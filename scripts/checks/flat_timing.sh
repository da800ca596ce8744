#!/usr/bin/env bash
# Flat timing across bfc_top and its four partitions, each mode at the slow and fast corners
# usage: flat_timing.sh [TOP.v TOP.spef PART.v PART.spef [SDC]]
set -uo pipefail
cd "$(dirname "$0")/../.."

part_results=build/flow/results/asap7/bfc_part/base
top_results=build/flow/results/asap7/bfc_top/base
export FLAT_TOP_V=${1:-$top_results/6_final.v}
export FLAT_TOP_SPEF=${2:-$top_results/6_final.spef}
export FLAT_PART_V=${3:-$part_results/6_final.v}
export FLAT_PART_SPEF=${4:-$part_results/6_final.spef}
export FLAT_SDC=${5:-flow/constraints/bfc_top.sdc}
export FLAT_THREADS=${FLAT_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${FLAT_WORK:-build/checks/flat_timing}

for file in "$FLAT_TOP_V" "$FLAT_TOP_SPEF" "$FLAT_PART_V" "$FLAT_PART_SPEF" "$FLAT_SDC"; do
    if [ ! -f "$file" ]; then
        echo "FAIL flat_timing: no $file"
        exit 1
    fi
done
echo "flat_timing: $FLAT_TOP_V with four copies of $FLAT_PART_V, constraints $FLAT_SDC"

failed=0
for mode in func shift; do
    for corner in SS FF; do
        export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$work/$mode/$corner
        mkdir -p "$FLAT_REPORTS"
        sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl > "$FLAT_REPORTS/sta.log" 2>&1
        status=$?
        grep -E '^(FAIL|ok|note) ' "$FLAT_REPORTS/sta.log"

        # Two lines of figures are expected from every session that ran to its end.
        figures=$(grep -cE '^(FAIL|ok) +flat_timing [a-z]+ +[A-Z]+ (setup|hold) ' "$FLAT_REPORTS/sta.log")
        if [ $status -ne 0 ] || [ "$figures" -ne 2 ]; then
            [ "$figures" -eq 2 ] || echo "FAIL flat_timing $mode $corner: the run stopped, see $FLAT_REPORTS/sta.log"
            grep -E '^Error' "$FLAT_REPORTS/sta.log" | head -5
            failed=1
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "flat_timing: FAIL"
    exit 1
fi
echo "flat_timing: PASS, setup and hold met in func and shift at SS and FF"
