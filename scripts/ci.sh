#!/usr/bin/env bash
# Landing checks, run by 'make ci' from the project root
set -u
cd "$(dirname "$0")/.."

part_results=build/flow/results/asap7/bfc_part/base
top_results=build/flow/results/asap7/bfc_top/base
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
floorplan_check="openroad -threads 1 -python -exit -no_splash scripts/check_floorplan.py"
ci=build/ci
mkdir -p $ci
rm -f $ci/*.log $ci/*.status

# A floorplan case from tests/cases/floorplan, checked against the partition
# settings that miss their targets; it must fail, and its lines go to the log.
floorplan_case() {
    local output
    output=$($floorplan_check "tests/cases/floorplan/$1" \
        --config tests/cases/floorplan/broken_config.mk --pending "" \
        --lef "$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$platform/lef/fakeram_256x128.lef" 2>&1)
    local status=$?
    echo "$output" | grep -E '^(PASS|FAIL|note|check_floorplan)'
    [ $status -eq 1 ]
}

# The checker must reject the broken partition, with exactly the planted faults.
broken_floorplan() {
    local output
    output=$(floorplan_case broken_part.def) || return 1
    echo "$output"
    echo "$output" | grep -qx 'check_floorplan: bfc_part FAILED util_setting, outline, utilization, macro_pins, pin_sides, route_setting, route_layers, supplies, scan_flops, chains'
}

# The escape channel between two macros runs only where they face each other:
# the cell beside u_win0 but below u_win1 must not be named.
crowded_floorplan() {
    local output
    output=$(floorplan_case crowded_part.def) || return 1
    echo "$output"
    echo "$output" | grep -qx 'FAIL  macro_pins     u_in in the escape channel of u_win0; u_win1 (R0) has its pins on the west, away from the logic'
}

# Placed partition views, then the top through floorplan. Early sign-off of
# the top reads the partition's views where the routed ones go, and CI has
# only the placed ones.
top_flow() {
    make top-floorplan NUM_CORES=8 TOP_EARLY_VIEWS=place &&
    cp $part_results/place_views/bfc_part*.lib $part_results/place_views/bfc_part.lef $part_results/
}

# Every step runs whatever failed before it, so one landing shows all that
# broke. Each leaves its log and "exit start seconds" in build/ci.
ci_step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$ci/$name.log" 2>&1
    local status=$?
    echo "$status $start $((SECONDS - start))" > "$ci/$name.status"
    local verdict=passed
    [ $status -eq 0 ] || verdict=FAILED
    echo "--- $SECONDS s: $name $verdict in $((SECONDS - start)) s"
}

# Wait for a step of the flow lane, or for that lane to end
after() {
    while [ ! -e "$ci/$1.status" ] && kill -0 "$flow_lane" 2>/dev/null; do
        sleep 5
    done
}

# Four lanes side by side, 15 threads in all. The flow is the longest chain
# and holds 8, which its stages are pinned to in the Makefile. The top's
# function step takes 3, the partition's lane and the bench lane 2 each.
# At the end the flow lane's 8 go to the top's early sign-off (6) and its
# targets (1).
(
    ci_step part-flow make part-place NUM_CORES=8
    ci_step top-flow top_flow
    # At the floorplan only the taps are placed, so no miss may stand
    # for it: the top's macro_pins row in signoff/pending is for placed cells
    # in the SRS pairs' gaps, and would read as a stale row here.
    ci_step top-targets $floorplan_check $top_results/2_floorplan.odb --pending "" &
    ci_step top-early signoff run signoff/bfc_top.toml --early $top_results/2_floorplan.odb -j 6
    wait
) &
flow_lane=$!

ci_step top-function signoff run signoff/bfc_top.toml --only lock,design,bench,mutants,coverage -j 3 \
    --out $ci/signoff-top &

(
    ci_step part-function signoff run signoff/bfc_part.toml --only lock,design,bench,mutants,coverage -j 2 \
        --out $ci/signoff-part
    after part-flow
    ci_step part-early signoff run signoff/bfc_part.toml --early $part_results/3_place.odb -j 2
    # The top's own chains are stitched after global placement, so only the
    # partition's are counted.
    ci_step part-targets $floorplan_check $part_results/3_place.odb --chains
) &

(
    # numpy's BLAS would otherwise start a thread for every core.
    ci_step model env OPENBLAS_NUM_THREADS=1 make model-test
    ci_step rtl-freeze python3 scripts/checks/rtl_freeze.py
    ci_step cases env OPENBLAS_NUM_THREADS=1 make cases-check
    ci_step gate-closing make bench BENCH_THREADS=2
    ci_step steering make steer-check
    ci_step broken-targets broken_floorplan
    ci_step crowded-channel crowded_floorplan
    ci_step own-checks-reject make checks-selftest
) &
wait

# Logs
steps=(model rtl-freeze cases gate-closing steering part-function top-function part-flow top-flow
    part-early top-early part-targets top-targets broken-targets crowded-channel own-checks-reject)
passed=0
failed=()
table=()
for name in "${steps[@]}"; do
    echo "=== $name"
    case $name in
        part-flow | top-flow)
            tail -n 40 "$ci/$name.log"
            echo "(the last 40 lines of $ci/$name.log)"
            ;;
        *)
            cat "$ci/$name.log"
            ;;
    esac
    if [ -s "$ci/$name.status" ] && read -r status start seconds < "$ci/$name.status"; then
        if [ "$status" -eq 0 ]; then
            verdict=passed
            passed=$((passed + 1))
        else
            verdict=FAILED
            failed+=("$name")
        fi
        echo "=== $name $verdict in $seconds s"
        table+=("$(printf '%-18s %6s %8s  %s' "$name" "$start" "$seconds" "$verdict")")
    else
        echo "=== $name FAILED, it left no status"
        failed+=("$name")
        table+=("$(printf '%-18s %6s %8s  %s' "$name" - - "FAILED, no status")")
    fi
done

# Times
echo "=== times (s)"
printf '%-18s %6s %8s  %s\n' step start seconds result
printf '%s\n' "${table[@]}"
echo "ci: $SECONDS s in all"
echo "ci: failed steps: ${failed[*]:-none}"
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
