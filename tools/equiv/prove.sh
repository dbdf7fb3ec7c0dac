#!/bin/bash
# Proves a netlist equal to the RTL with eqcheck, guided by the synthesis stages.
# Run from tools.mk, which sets SYNTH_EXE, EQUIV_EXE and BLACKBOXES (the
# hardened partitions at the top).
# Usage: prove.sh LEVEL JOB NETLIST STAGES THREADS "LIBS" "REMOVED_PORTS" RTL...
# JOB is synth or placed (scan stitched: scan_en held at 0, scan outputs off).
set -euo pipefail

level=$1 job=$2 netlist=$3 stages=$4 threads=$5 libs=$6 removed=$7
shift 7
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with everything one folder below. EQUIV_WORK
# gives another folder, for proofs of the ECO rounds.
work=$(realpath -m "${EQUIV_WORK:-build/equiv/$level/$job}")
rm -rf "$work"
mkdir -p "$work/in/lib"
for lib in $libs; do
  cp "$lib" "$work/in/lib/"
done

# Reference
lib_args=() remove_args=()
for lib in "$work"/in/lib/*.lib; do lib_args+=(--lib "$lib"); done
for port in $removed; do remove_args+=(--remove-port "$port"); done
for module in ${BLACKBOXES:-}; do remove_args+=(--blackbox "$module"); done
"$SYNTH_EXE" ref --top "$level" "${lib_args[@]}" "${remove_args[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1

# An x or undriven net of the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
lib_list=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|1800|" "$here/$job.yaml" > "$work/job.yaml"

cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out
exit $status
