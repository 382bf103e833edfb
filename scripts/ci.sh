#!/usr/bin/env bash
# Checks that every landing must pass, run from a clean checkout
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/signoff-ci
results=build/flow/results/asap7
python=${PYTHON_EXE:-python3}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  echo "== $name"
  local started=$SECONDS status=0
  "$@" || status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    # timeout(1) exits with 124 when it stops the command
    if [ "$status" -eq 124 ]; then
      echo "== $name: FAILED, timed out after $((SECONDS - started)) s"
    else
      echo "== $name: FAILED with exit status $status after $((SECONDS - started)) s"
    fi
  fi
}

bad_floorplan_fails() {
  local case=tests/cases/floorplan_bad
  local log=$out/floorplan_bad.log
  if "$python" scripts/check_floorplan.py --level pfd_lane --def "$case/pfd_lane.def" --config "$case/config.mk" --no-pending > "$log"; then
    echo "the bad floorplan passed"
    return 1
  fi
  local item
  for item in $(cat "$case/expected"); do
    if ! grep -q "^FAIL  $item " "$log"; then
      echo "the bad floorplan did not fail $item"
      cat "$log"
      return 1
    fi
  done
  grep "^FAIL" "$log"
}

bad_faults_fail() {
  local log=$out/bench_faults_missed.log
  if "$python" scripts/bench_faults.py --faults tests/cases/faults_missed/faults.json --out "$out/bench_faults" > "$log"; then
    echo "the fault list with a run that cannot catch its fault passed"
    cat "$log"
    return 1
  fi
  if ! grep -q "^FAIL    credit_owed_reset    test short passes with the fault" "$log"; then
    echo "the fault list with a run that cannot catch its fault failed for another reason"
    cat "$log"
    return 1
  fi
  grep "^FAIL" "$log"
}

# Sources, bench and mutants at every level
# The mutant runs take about half an hour each, so the three levels run beside the flow steps below
# and are collected after them.
for level in pfd_lane pfd_extractor pfd_cluster; do
  timeout 100m signoff run -j 3 "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/$level" \
    > "$out/$level.log" 2>&1 &
  echo $! > "$out/$level.pid"
done

# The lane alone at the other values of HEADER_SLOTS
step "pfd_lane: bench at HEADER_SLOTS 1, 2 and 3" timeout 20m "$python" -u scripts/lane_bench.py --slots 1 2 3 --out "$out/lane_bench"

# Bench tests that signoff does not run, against their known misses
step "pfd_cluster: known misses" timeout 25m "$python" -u scripts/known_misses.py --out "$out/known_misses"

# Faults that the cluster's bench must catch, and a list whose run cannot catch its fault
# Each fault is a build of the cluster's bench of some five minutes, so two are built side by side.
step "pfd_cluster: bench on known faults" timeout 30m "$python" -u scripts/bench_faults.py --jobs 2 --workers 2 --out "$out/bench_faults"
step "fault check on a bad input" bad_faults_fail

# The lane through global placement, and the other levels' netlists
step "pfd_lane: flow to global placement" timeout 90m make ci-flow
step "pfd_extractor: synthesis" timeout 60m make pfd_extractor-synth
step "pfd_cluster: synthesis" timeout 90m make pfd_cluster-synth

collect() {
  local level=$1
  wait "$(cat "$out/$level.pid")"
  local status=$?
  cat "$out/$level.log"
  return $status
}

for level in pfd_lane pfd_extractor pfd_cluster; do
  step "$level: lock, design, bench, coverage, mutants" collect "$level"
done

# Constraints against the limits, before routing
step "pfd_lane: early" timeout 20m signoff run -j 4 signoff/pfd_lane.toml --early "$results/pfd_lane/base/3_3_place_gp.odb" --out "$out/pfd_lane.early"
step "pfd_extractor: early" timeout 20m signoff run -j 4 signoff/pfd_extractor.toml --early "$results/pfd_extractor/base/1_2_yosys.v" --out "$out/pfd_extractor.early"
step "pfd_cluster: early" timeout 30m signoff run -j 4 signoff/pfd_cluster.toml --early "$results/pfd_cluster/base/1_2_yosys.v" --out "$out/pfd_cluster.early"

# Floorplan and scan targets of the placed lane, and a bad input that must fail them
step "pfd_lane: floorplan" timeout 10m openroad -python -no_splash -exit scripts/check_floorplan.py --level pfd_lane --odb "$results/pfd_lane/base/3_3_place_gp.odb"
step "floorplan check on a bad input" bad_floorplan_fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
