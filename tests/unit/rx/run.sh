#!/usr/bin/env bash
# Receive-side unit tests
#
# Each testbench runs once clean, which must pass, and once for every bad
# input that it knows, each of which must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${RX_TEST_DIR:-$root/build/rx-unit}
sync_cell=${SYNC_CELL:-$root/rtl/common/sync_cell.sv}
top=$root/rtl/top
here=$root/tests/unit/rx
mkdir -p "$work"

passed=0
failed=0

record() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "  ok: $2"
  else
    failed=$((failed + 1))
    echo "  FAILED: $2"
  fi
}

build() {
  local name=$1
  shift
  echo "building $name"
  if timeout 900 verilator --binary --timing -j 4 -Wno-fatal --top-module "$name" \
       -Mdir "$work/$name" "$@" > "$work/$name.build.log" 2>&1; then
    return 0
  fi
  tail -20 "$work/$name.build.log"
  return 1
}

run_case() {
  local name=$1 fault=$2 log="$work/$1.$2.log"
  timeout 600 "$work/$name/V$name" +fault="$fault" > "$log" 2>&1
  local status=$?
  if [ "$fault" = none ]; then
    if [ $status -eq 0 ] && grep -q "PASSED" "$log"; then
      record ok "$name passes"
    else
      grep -m5 -E "ERROR|FAILED" "$log"
      record bad "$name fails, see $log"
    fi
  else
    if [ $status -ne 0 ] && grep -q "ERROR" "$log"; then
      record ok "$name catches bad input '$fault': $(grep -m1 ERROR "$log" | cut -c1-100)"
    else
      record bad "$name missed bad input '$fault'"
    fi
  fi
}

suite() {
  local name=$1 faults=$2
  shift 2
  if build "$name" "$@"; then
    for fault in none $faults; do
      run_case "$name" "$fault"
    done
  else
    record bad "$name does not build"
  fi
}

# Crossing FIFO
if [ -f "$sync_cell" ]; then
  suite tb_async_fifo "data gray overflow almost" \
    "$here/tb_async_fifo.sv" "$top/async_fifo.sv" "$sync_cell"
else
  echo "no synchronizer cell at $sync_cell (set SYNC_CELL)"
  record bad "tb_async_fifo cannot run"
fi

# PCS writer
suite tb_pcs_writer "data offset nostart" \
  "$here/tb_pcs_writer.sv" "$top/pcs_writer.sv"

# Receive path
suite tb_rx_path "crc skip null ready restart renumber peer drop latency phase" \
  "$here/tb_rx_path.sv" "$top/rx_path.sv" "$top/beat_fifo.sv" "$top/east_pipe.sv" \
  "$top/flit_assembler.sv" "$top/flit_check.sv" "$top/crc16_update.sv" \
  "$top/seq_checker.sv" "$top/rx_arbiter.sv" "$top/verdict_queue.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
