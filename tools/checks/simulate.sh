#!/bin/bash
# Runs one simulation for the project's checks on poppy, in four states.
# Usage: simulate.sh LOG FILELIST "TOP ..." START [GATE] [+plusarg ...]
# START is x (every register unknown) or random:SEED:MODULE (a random two-state
# start inside MODULE). GATE is "gate" for a netlist with the kit's cell models,
# whose specify blocks are left out. The exit status is the simulator's: 1 on
# $error, $fatal or a failed assertion.
set -uo pipefail

log=$1 filelist=$2 top=$3 start=$4
shift 4
options=(--threads 1 --build-threads 1)
for module in $top; do
  options+=(--top "$module")
done
if [ "${1:-}" = gate ]; then
  options+=(-nospecify -notimingchecks)
  shift
fi
case $start in
  x) options+=(--seed 1) ;;
  random:*:*)
    IFS=: read -r _ seed module <<< "$start"
    options+=(--seed "$seed" "--two-state=random:$seed" --two-state-module "$module") ;;
  *) echo "simulate.sh: unknown start $start" >&2; exit 2 ;;
esac

"${SIM_EXE:-poppy}" sim -f "$filelist" "${options[@]}" "$@" > "$log" 2>&1
