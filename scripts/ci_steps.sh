#!/bin/bash
set -u
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# a signoff run passes here on SIGNOFF PARTIAL or OPEN, never on FAIL or ERROR
signoff_step() {
  local log="$1"
  shift
  mkdir -p "$(dirname "$log")"
  signoff run "$@" >"$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq 'SIGNOFF (PARTIAL|OPEN|PASS)'
}

step reference_model python3 model/dar_model.py check
step bad_routing_is_caught bash -c '! python3 model/dar_model.py check --bad >/dev/null 2>&1'

for variant in ns ew; do
  step "function_dar_link_$variant" signoff_step build/ci/function_link_$variant.log \
    signoff/dar_link.toml -D variant=$variant --only "$SIGNOFF_FUNCTION" --out build/ci/function_link_$variant -j 14
done
step function_dar_top signoff_step build/ci/function_top.log \
  signoff/dar_top.toml --only "$SIGNOFF_FUNCTION" --out build/ci/function_top -j 14

step flow_dar_link_ns make ci-flow
step floorplan_targets make check-floorplan
step floorplan_check_fails_on_bad_input make check-floorplan-bad
step flow_check_fails_on_bad_input make ci-flow-bad

step chains_dar_link_ns bash -c 'make THREADS=8 build/dar_link_ns/4_chains.odb &&
  LEVEL=dar_link_ns SETTINGS=flow/dar_link/settings.tcl BUILD_DIR=build/dar_link_ns THREADS=8 \
    openroad -exit -no_init -no_splash -threads 8 scripts/check_chains.tcl'
step chain_check_fails_on_bad_input make THREADS=8 check-chains-bad
step reset_simulation bash scripts/reset_sim.sh
step reset_simulation_fails_on_bad_input bash scripts/reset_sim.sh --bad

step synth_dar_link_ew make THREADS=8 dar_link_ew-synth
step synth_dar_top make THREADS=8 build/dar_top/1_synth.v

step early_dar_link_ns signoff_step build/ci/early_link_ns.log \
  signoff/dar_link.toml -D variant=ns --early build/dar_link_ns/4_gpl.odb --out build/ci/early_link_ns
step early_dar_link_ew signoff_step build/ci/early_link_ew.log \
  signoff/dar_link.toml -D variant=ew --early build/dar_link_ew/1_synth.v --out build/ci/early_link_ew
step early_dar_top signoff_step build/ci/early_top.log \
  signoff/dar_top.toml --early build/dar_top/1_synth.v --out build/ci/early_top

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
