#!/usr/bin/env bash
# Runs the landing checks in order and fails on any miss that signoff/pending does not list.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/kinkajou.toml
failed=0
passed=0
listed_misses=0

listed() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  echo "== $key: $*"
  if "$@"; then
    echo "== $key: pass"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "== $key: fail, listed in signoff/pending"
    listed_misses=$((listed_misses + 1))
  else
    echo "== $key: FAIL"
    failed=$((failed + 1))
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run "$config" "$@" --out "build/signoff/$out" > "build/ci_$out.log" 2>&1
  local status=$?
  tail -n 40 "build/ci_$out.log"
  return $status
}

flow_run() {
  wait "$flow_pid"
}

mkdir -p build/signoff

# the layout flow runs beside the function checks, which share no files with it
make final > build/ci_flow.log 2>&1 &
flow_pid=$!

step function signoff_step function --only lock,design,bench,coverage,mutants -j 8
step flow flow_run
tail -n 20 build/ci_flow.log
step early signoff_step early --early build/kinkajou/placed.def -j 4
step routed signoff_step routed --only placement,macros,grid,routing,antenna,slack,electrical,constrained -j 4
step floorplan_check make check
step equivalence make equivalence
step scan_shift make scan-sim
step four_state make xprop-sim
step clip_bench make eco-bench

echo "$listed_misses failed steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
