#!/usr/bin/env bash
# Runs the landing checks and fails on any miss that signoff/pending does not list. Checks that
# share no files run side by side; each writes its own log under build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/kinkajou.toml
mkdir -p build/ci build/signoff
rm -f build/ci/*.status

listed() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# run KEY COMMAND...: in the background, the status lands in build/ci/KEY.status
run() {
  local key=$1
  shift
  ( "$@" > "build/ci/$key.log" 2>&1; echo $? > "build/ci/$key.status" ) &
}

signoff_run() {
  local out=$1
  shift
  signoff run "$config" "$@" --out "build/signoff/$out"
}

# the same layout under the 1.6 GHz grade's limits and constraints
signoff_run_1600() {
  local out=$1
  shift
  signoff run signoff/kinkajou_1600.toml "$@" --out "build/signoff/$out"
}

started=$(date +%s)

# the layout's checks, each as soon as the flow has written what it reads
layout_checks() {
  make final > build/ci/flow.log 2>&1
  echo $? > build/ci/flow.status
  echo "flow done after $(( $(date +%s) - started )) s"
  [ "$(cat build/ci/flow.status)" = 0 ] || return
  # equivalence and the scan shift both read the routed netlist, so it is written first
  make build/kinkajou/netlists/5_route.v > build/ci/netlist.log 2>&1
  run early signoff_run early --early build/kinkajou/placed.def -j 2
  run routing signoff_run routing --only routing -j 3
  run routed signoff_run routed --only placement,macros,grid,antenna,slack,electrical -j 3
  run equivalence make equivalence NUM_THREADS=3
  run scan_shift make scan-sim NUM_THREADS=2
  run floorplan_check make check
  run grid_check make grid
  wait

  # the clipped-snapshot revision on the routed base: the metal-only stepping, then the all-layer
  # change that stands behind it. Two timing runs at a time at most, since three beside a layout took
  # the machine's memory. The routing checks run no timer, so they go beside them.
  make stepping > build/ci/stepping.log 2>&1
  echo $? > build/ci/stepping.status
  run routed_1600 signoff_run_1600 routed_1600 --only slack,electrical -j 3
  if [ "$(cat build/ci/stepping.status)" = 0 ]; then
    run stepping_checks signoff run signoff/kinkajou_eco_1600.toml --only frozen,slack,electrical -j 3 \
      --out build/signoff/stepping_checks
    run stepping_routing signoff run signoff/kinkajou_eco_1600.toml --only routing -j 2 \
      --out build/signoff/stepping_routing
    run stepping_floorplan make eco-check
    run stepping_equivalence make eco-equivalence NUM_THREADS=2
  fi
  wait
  make eco > build/ci/all_layer.log 2>&1
  echo $? > build/ci/all_layer.status
  if [ "$(cat build/ci/all_layer.status)" = 0 ]; then
    run all_layer_timing signoff run signoff/kinkajou_eco_cells_1600.toml --only frozen,slack -j 4 \
      --out build/signoff/all_layer_timing
    run all_layer_routing signoff run signoff/kinkajou_eco_cells_1600.toml --only routing -j 3 \
      --out build/signoff/all_layer_routing
  fi
  wait
}

# the flow and its checks beside the function checks and the RTL simulations, which need no layout
layout_checks &
run function signoff_run function --only lock,design,bench,coverage,mutants -j 5
run function_1600 signoff_run_1600 function_1600 --only lock,design,bench,mutants -j 4
run four_state make xprop-sim NUM_THREADS=1
run clip_bench make eco-bench NUM_THREADS=1
run gate_count make gate-count NUM_THREADS=1
run unit_benches make unit-benches NUM_THREADS=1
run latency_probe make latency-probe
wait
echo "all done after $(( $(date +%s) - started )) s"

passed=0
failed=0
listed_misses=0
for key in flow function function_1600 four_state clip_bench gate_count unit_benches latency_probe early routing routed routed_1600 \
  equivalence scan_shift floorplan_check grid_check stepping stepping_checks stepping_routing stepping_floorplan \
  stepping_equivalence all_layer all_layer_timing all_layer_routing; do
  echo "== $key"
  tail -n 25 "build/ci/$key.log" 2>/dev/null
  status=$(cat "build/ci/$key.status" 2>/dev/null || echo "not run")
  if [ "$status" = 0 ]; then
    echo "== $key: pass"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "== $key: fail ($status), listed in signoff/pending"
    listed_misses=$((listed_misses + 1))
  else
    echo "== $key: FAIL ($status)"
    failed=$((failed + 1))
  fi
done

echo "$listed_misses failed steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
