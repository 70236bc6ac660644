#!/usr/bin/env bash
# ============================================================================
# ci.sh : the test command's steps, two lanes side by side
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# step NAME COMMAND...: run one step, log it, record its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$out/verdicts"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" | tee -a "$out/verdicts"
    tail -n 20 "$out/$name.log"
  fi
}

# Function lane: lock, design, bench and mutants at both levels
function_lane() {
  step port-function signoff run signoff/cqf_port.toml --only lock,design,bench,mutants --out "$out/port-function"
  step top-function signoff run signoff/cqf_top.toml --only lock,design,bench,mutants --out "$out/top-function"
}

# Flow lane: the partition through global placement with its checks, the
# floorplan check on a bad input, and the early constraint runs
flow_lane() {
  step port-flow make ci-flow
  step floorplan-check-fails make check-floorplan-bad
  step port-early make early-port
  step top-early make early-top
}

function_lane &
flow_lane &
wait

passed=$(grep -c '^PASS' "$out/verdicts")
failed=$(grep -c '^FAIL' "$out/verdicts")
echo "$passed passed, $failed failed"
test "$failed" -eq 0
