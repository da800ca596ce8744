#!/usr/bin/env bash
# Four-state reset check of bfc_top in Icarus, on the RTL or on netlists
# usage: reset_x.sh rtl | reset_x.sh netlist TOP.v PART.v
set -euo pipefail
cd "$(dirname "$0")/../.."

kind=${1:?usage: reset_x.sh rtl | netlist TOP.v PART.v}
work=${RESET_X_WORK:-build/checks/reset_x}/$kind
mkdir -p "$work"

case $kind in
    rtl)
        sources=(rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv rtl/models/*.sv)
        ;;
    netlist)
        top_netlist=${2:?no top netlist}
        part_netlist=${3:?no partition netlist}
        for file in "$top_netlist" "$part_netlist"; do
            [ -f "$file" ] || { echo "FAIL reset_x: no $file"; exit 1; }
        done
        cells=build/checks/cells/asap7_cells.v
        [ -f "$cells" ] || scripts/checks/cell_models.sh "$cells"
        sources=("$top_netlist" "$part_netlist" "$cells" rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv)
        echo "reset_x: netlists $top_netlist and $part_netlist, cells from the kit's Liberty"
        ;;
    *)
        echo "FAIL reset_x: unknown kind $kind"
        exit 1
        ;;
esac

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb scripts/checks/reset_x_tb.sv "${sources[@]}" 2> "$work/compile.log" || {
    head -20 "$work/compile.log"
    echo "FAIL reset_x: $kind does not compile"
    exit 1
}
timeout 1800 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1 || true
grep -E '^(FAIL|reset_x)' "$work/sim.log" || true

# Only the bench's own pass line counts, so a crash or a time-out is a failure.
if ! grep -q '^reset_x: PASS' "$work/sim.log"; then
    echo "FAIL reset_x: $kind, see $work/sim.log"
    exit 1
fi
echo "reset_x: $kind passed"
