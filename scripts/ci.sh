#!/usr/bin/env bash
# Landing checks, run by 'make ci' from the project root
set -u
cd "$(dirname "$0")/.."

part_results=build/flow/results/asap7/bfc_part/base
top_results=build/flow/results/asap7/bfc_top/base
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
passed=0
failed=()

# Every step runs, so one landing shows all that broke.
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# A floorplan case from tests/cases/floorplan, checked against the partition
# settings that miss their targets; it must fail, and its lines go to the log.
floorplan_case() {
    local output
    output=$(openroad -python -exit -no_splash scripts/check_floorplan.py "tests/cases/floorplan/$1" \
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

# Partition through placement and top through floorplan, in the background
# beside the benches, since the flow is the longest step
flow_log=build/ci/flow.log
mkdir -p build/ci
(
    make part-place NUM_CORES=8 && make top-floorplan NUM_CORES=8 TOP_EARLY_VIEWS=place &&
    # Early sign-off of the top reads the partition's views where the routed
    # ones go; CI has only the placed ones.
    cp $part_results/place_views/bfc_part*.lib $part_results/place_views/bfc_part.lef $part_results/
) > "$flow_log" 2>&1 &
flow_pid=$!

# Sources and benches, the two levels side by side. Each writes its own log,
# which is shown when its step is collected.
started() {
    local name=$1
    shift
    (
        start=$SECONDS
        "$@" > "build/ci/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "build/ci/$name.status"
    ) &
}
collected() {
    local name=$1
    cat "build/ci/$name.log"
    [ -s "build/ci/$name.status" ] || { echo "$name left no status"; return 1; }
    read -r status seconds < "build/ci/$name.status"
    echo "$name ran for $seconds s"
    return "$status"
}
rm -f build/ci/*.status
started part-function signoff run signoff/bfc_part.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff-part
part_function_pid=$!
started top-function signoff run signoff/bfc_top.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff-top
top_function_pid=$!
started gate-closing make bench
gate_closing_pid=$!
started steering make steer-check
steering_pid=$!
step model make model-test
step rtl-freeze python3 scripts/checks/rtl_freeze.py
step cases make cases-check
wait $part_function_pid $top_function_pid $gate_closing_pid $steering_pid
step part-function collected part-function
step top-function collected top-function
step gate-closing collected gate-closing
step steering collected steering

flow_status=0
wait $flow_pid || flow_status=$?
tail -n 40 "$flow_log"
step flow test $flow_status -eq 0

# Constraints and taps on what was built
step part-early signoff run signoff/bfc_part.toml --early $part_results/3_place.odb
step top-early signoff run signoff/bfc_top.toml --early $top_results/2_floorplan.odb

# Floorplan and scan targets
# The top's own chains are stitched after global placement, so they are not counted here.
step part-targets openroad -python -exit -no_splash scripts/check_floorplan.py $part_results/3_place.odb --chains
step top-targets openroad -python -exit -no_splash scripts/check_floorplan.py $top_results/2_floorplan.odb
step broken-targets broken_floorplan
step crowded-channel crowded_floorplan
step own-checks-reject make checks-selftest

echo "ci: failed steps: ${failed[*]:-none}"
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
