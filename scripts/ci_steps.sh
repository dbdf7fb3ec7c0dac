#!/bin/bash
# CI steps: the model's and the own checks' tests, the adder's proofs, the
# testbench with its mutants and coverage at every level and on the patched
# ingress of revisions dir, key and ready with the proofs of their RTL, the
# lane through global placement with its equivalence proofs, early sign-off
# of every level and the floorplan check, and derivative tall's lane through
# global placement with its floorplan check. Each step logs to
# build/ci/NAME.log.

threads=${THREADS:-3}
signoff_jobs=${SIGNOFF_JOBS:-$threads}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" | tee "$logs/$name.result"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

step libraries make libs

# The lane's layout chain runs beside the other steps.
layout_chain() {
  step synth_sge_lane make synth LEVEL=sge_lane THREADS="$threads"
  step gpl_sge_lane make gpl LEVEL=sge_lane THREADS="$threads" LAYOUT_THREADS="$threads"
  step equiv_synth_sge_lane make equiv-synth LEVEL=sge_lane THREADS="$threads"
  step equiv_placed_sge_lane make equiv LEVEL=sge_lane THREADS="$threads"
  step early_sge_lane make early LEVEL=sge_lane THREADS="$threads"
  step floorplan_sge_lane make check-floorplan LEVEL=sge_lane THREADS="$threads"
  # Derivative tall's lane: the portrait strip with its scan retiming flops
  step gpl_sge_lane_tall make gpl LEVEL=sge_lane REVISION=tall THREADS="$threads" LAYOUT_THREADS="$threads"
  step floorplan_sge_lane_tall make check-floorplan LEVEL=sge_lane REVISION=tall THREADS="$threads"
}
layout_chain &
chain=$!

step pytest /usr/bin/python3 -m pytest -q tests
step proofs_fp32_add sby -f --prefix build/unit/fp32_add tests/unit/fp32_add.sby
for level in sge sge_ingress sge_lane; do
  step "bench_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
    --out "build/signoff/$level.bench" -j "$signoff_jobs"
done
# Revision dir's bench, mutants and coverage included, on the patched RTL
step patch_dir make build/source_dir/applied REVISION=dir
step equiv_dir_rtl make equiv-dir-rtl REVISION=dir THREADS="$threads"
step bench_sge_ingress_dir signoff run signoff/sge_ingress_dir.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/sge_ingress_dir.bench -j "$signoff_jobs"
# Revision key's, on eco/dir and eco/key applied in turn
step patch_key make build/source_key/applied REVISION=key
step equiv_key_rtl make equiv-key-rtl REVISION=key THREADS="$threads"
step bench_sge_ingress_key signoff run signoff/sge_ingress_key.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/sge_ingress_key.bench -j "$signoff_jobs"
# Revision ready's, on eco/dir, eco/key and eco/ready applied in turn
step patch_ready make build/source_ready/applied REVISION=ready
step equiv_ready_rtl make equiv-ready-rtl REVISION=ready THREADS="$threads"
step bench_sge_ingress_ready signoff run signoff/sge_ingress_ready.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/sge_ingress_ready.bench -j "$signoff_jobs"
for level in sge sge_ingress; do
  step "early_$level" make early LEVEL="$level" THREADS="$threads"
done
wait $chain

passed=$(cat "$logs"/*.result | grep -c '^PASS')
failed=$(cat "$logs"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
