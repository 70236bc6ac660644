#!/usr/bin/env bash
# ============================================================================
# ci.sh : the test command's steps, in parallel lanes
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-4}
begin=$SECONDS

# step NAME COMMAND...: run one step, log it, record its verdict and time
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

# Function checks
port_function() {
  step port-function signoff run signoff/cqf_port.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/port-function"
}

top_function() {
  step top-function signoff run signoff/cqf_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/top-function"
}

# Four-state reset check, the boundary latency and the partition's own
# bench, with the design's assertions, each with its bad case, and run
# reset_laps on the free lists without their pop pointers' reset
reset_checks() {
  step xcheck make xcheck &
  step xcheck-fails make xcheck-bad &
  wait
  step bench-boundary make bench-boundary &
  step bench-laps-fails make bench-laps-bad &
  wait
  step bench-boundary-fails make bench-boundary-bad
  step bench-port make bench-port
  step bench-port-fails make bench-port-bad
}

# Partition flow and its checks
# The steps after global placement read its database side by side. A
# target that depends on ci-flow would run the flow's checks again, several
# at once in the same log folder, so each step is given -o ci-flow.
port_flow() {
  step port-flow make ci-flow
  step scan-flush make -o ci-flow scan-flush-port PORT_SCAN_DB=build/flow/cqf_port/3_3_place_gp.odb &
  step scan-flush-fails make -o ci-flow scan-flush-bad PORT_SCAN_DB=build/flow/cqf_port/3_3_place_gp.odb &
  step floorplan-check-fails make -o ci-flow check-floorplan-bad &
  step port-early make -o ci-flow early-port SIGNOFF_JOBS="$jobs" &
  wait
}

# Top early run on a black-box partition
top_early() {
  step top-early make early-top-blackbox SIGNOFF_JOBS="$jobs"
}

top_function &
port_function &
port_flow &
top_early &
reset_checks &
wait

passed=$(grep -c '^PASS' "$out/verdicts")
failed=$(grep -c '^FAIL' "$out/verdicts")
echo "CI took $((SECONDS - begin)) s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
