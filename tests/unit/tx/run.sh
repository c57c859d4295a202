#!/bin/sh
# Transmit path unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tx}
bench=$build/obj/tb
failures=0

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL: verilator not found"
  exit 1
fi

# build the testbench
echo "building the testbench in $build"
mkdir -p "$build"
if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --top-module tb_tx_path -Mdir "$build/obj" -o tb \
    "$root/tests/unit/tx/tb_tx_path.sv" "$root/tests/unit/tx/tb_replay_ram.sv" "$root"/rtl/top/tx_*.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
fi

# run one case; the expectation is pass or fail
run_case() {
  expect=$1
  label=$2
  shift 2
  log="$build/$label.log"
  timeout 600 "$bench" "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
    echo "ok    $label"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q '^FAIL' "$log"; then
    echo "ok    $label (rejected: $(grep -m1 '^ERROR' "$log" | cut -d: -f2- | sed 's/^ //'))"
  else
    echo "FAIL  $label, expected $expect, see $log"
    failures=$((failures + 1))
  fi
}

# directed tests, each also with a bad input that its check must reject
for test in numbering window ack_nak timeout group_wait verdict quiet restart answered reply shares \
    duplicate_reply repeated_request stale_reply stale_request mutual acked_replay; do
  run_case pass "$test" +test=$test
  run_case fail "$test-bad" +test=$test +fault
done

# replay tests under output backpressure
for test in window ack_nak timeout verdict shares; do
  run_case pass "$test-stall" +test=$test +stall
done

# random traffic with lost codewords and verdicts
for seed in 1 2 3 4 5 6; do
  run_case pass "random-16-seed$seed" +test=random +ports=16 +drop=10 +lose=10 +verilator+seed+$seed
  run_case pass "random-4-seed$seed" +test=random +ports=4 +drop=25 +lose=25 +verilator+seed+$seed
done
run_case fail "random-bad" +test=random +fault

# sustained rate with an ideal peer one round trip of 1000 cycles away
for ports in 4 16; do
  run_case pass "rate-$ports" +test=rate +ports=$ports
  grep 'rate,' "$build/rate-$ports.log" | sed 's/^\[[0-9]*\] /      /'
done
run_case fail "rate-bad" +test=rate +ports=4 +fault

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases"
  exit 1
fi
echo "PASS: every case"
