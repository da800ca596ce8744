#!/bin/bash
# Post-route ECO rounds of the top, each in three sessions, 5_route.odb to 6_1_fill.odb
#
# Usage: eco_top.sh ROUNDS RESULTS_DIR -- ORFS make command with the top's settings

set -euo pipefail
rounds=$1
results=$2
shift 3
scripts=$(dirname "$(readlink -f "$0")")

database=5_route.odb
for round in $(seq 1 "$rounds"); do
  edit=5_4_eco_${round}_edit.odb
  routed=5_4_eco_$round.odb
  rm -f "$results/$edit" "$results/$routed"

  "$@" TOP_EXTRACT_ODB=$database TOP_EXTRACT_SPEF=5_4_eco_$round.spef \
    RUN_SCRIPT="$scripts/extract_top.tcl" RUN_LOG_NAME_STEM=5_4_eco_${round}_extract run

  "$@" TOP_ECO_ROUND="$round" TOP_ECO_ODB=$database TOP_ECO_SPEF=5_4_eco_$round.spef TOP_ECO_EDIT=$edit \
    RUN_SCRIPT="$scripts/eco_top.tcl" RUN_LOG_NAME_STEM=5_4_eco_${round}_edit run
  rm -f "$results/5_4_eco_$round.spef"

  # No edits, no database: the round's input is the result.
  if [ ! -e "$results/$edit" ]; then
    break
  fi

  "$@" TOP_ECO_EDIT=$edit TOP_ECO_ROUTED=$routed TOP_ECO_ROUTE_DRC=5_4_eco_${round}_drc.rpt \
    RUN_SCRIPT="$scripts/eco_route_top.tcl" RUN_LOG_NAME_STEM=5_4_eco_${round}_route run
  database=$routed
done

cp "$results/$database" "$results/6_1_fill.odb"
