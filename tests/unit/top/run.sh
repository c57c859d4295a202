#!/bin/sh
# Build and run the top unit testbenches, each once clean and once per fault.
# Usage: tests/unit/top/run.sh [build folder]
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit_top/tests}
KIT=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
# Take DFFHQNx1 from the platform's behavioural dff.v and the other flops from the
# table models, which are read as a library. The table model of DFFHQNx1 can pass
# an edge through both stages of a synchronizer in one step in Verilator.
CELLS="$KIT/dff.v -v $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v $KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
COMMON="$ROOT/rtl/common/sync_cell.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/clock_gate.sv $ROOT/rtl/common/clock_mux.sv $ROOT/rtl/common/clock_or.sv $ROOT/rtl/common/clock_stop.sv $ROOT/rtl/common/delay_cell.sv"
failed=0

mkdir -p "$BUILD" || exit 1

build() {
  name=$1
  shift
  echo "== build $name"
  if ! timeout 900 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
      --timescale-override 1ps/1ps --top-module "$name" -Mdir "$BUILD/$name" \
      "$ROOT/tests/unit/top/$name.sv" "$@" $COMMON $CELLS > "$BUILD/$name.build.log" 2>&1; then
    echo "FAIL: $name does not build, see $BUILD/$name.build.log"
    failed=1
    return 1
  fi
}

# Run once; expect 0 for a pass and 1 for a run that must fail
run() {
  name=$1
  expect=$2
  fault=$3
  log="$BUILD/$name.$fault.log"
  echo "== run $name, fault $fault"
  timeout 600 "$BUILD/$name/V$name" +fault="$fault" +verilator+seed+7 > "$log" 2>&1
  status=$?
  grep -E "^(FAIL|PASS)|PASS$|failures|Assertion|mode|settled|checked|reset|counter|phase|asleep|jobs" "$log" | head -16
  if [ "$expect" = 0 ] && [ "$status" != 0 ]; then
    echo "FAIL: $name failed, see $log"
    failed=1
  elif [ "$expect" = 1 ] && [ "$status" = 0 ]; then
    echo "FAIL: $name passed with fault $fault"
    failed=1
  elif [ "$expect" = 1 ]; then
    echo "ok: fault $fault was caught"
  else
    echo "ok: $name passed"
  fi
}

if build tb_clock_gen "$ROOT/rtl/top/fec_clock_switch.sv" "$ROOT/rtl/top/channel_sleep.sv" "$ROOT/rtl/top/clock_gen.sv"; then
  run tb_clock_gen 0 none
  run tb_clock_gen 1 glitch
  run tb_clock_gen 1 phase
  run tb_clock_gen 1 overlap
fi

if build tb_channel_sleep "$ROOT/rtl/top/fec_clock_switch.sv" "$ROOT/rtl/top/channel_sleep.sv" "$ROOT/rtl/top/clock_gen.sv" \
    "$ROOT/rtl/top/reset_ctrl.sv" "$ROOT/rtl/top/async_fifo.sv"; then
  run tb_channel_sleep 0 none
  run tb_channel_sleep 1 wake
  run tb_channel_sleep 1 busy
  run tb_channel_sleep 1 reset
fi

if build tb_reset_ctrl "$ROOT/rtl/top/reset_ctrl.sv"; then
  run tb_reset_ctrl 0 none
  run tb_reset_ctrl 1 ack
  run tb_reset_ctrl 1 order
  run tb_reset_ctrl 1 stage
fi

if build tb_cfg_regs "$ROOT/rtl/top/cfg_regs.sv"; then
  run tb_cfg_regs 0 none
  run tb_cfg_regs 1 count
  run tb_cfg_regs 1 setting
fi

if build tb_free_row_map "$ROOT/rtl/top/reset_ctrl.sv" "$ROOT/rtl/top/async_fifo.sv" "$ROOT/rtl/top/free_row_map.sv"; then
  run tb_free_row_map 0 none
  run tb_free_row_map 1 clear
  run tb_free_row_map 1 full
fi

if [ "$failed" != 0 ]; then
  echo "top unit tests: FAIL"
  exit 1
fi
echo "top unit tests: PASS"
