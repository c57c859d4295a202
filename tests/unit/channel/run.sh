#!/usr/bin/env bash
# Build and run the channel partition testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_channel}
vectors=$build/codewords.hex
vector_count=256
mkdir -p "$build"

# Make random codewords with the reference encoder
if [ ! -s "$vectors" ] || [ "$(wc -l < "$vectors")" -ne "$vector_count" ]; then
  echo "run: making $vector_count codewords"
  python3 "$root/tests/unit/channel/make_vectors.py" --count "$vector_count" --out "$vectors"
fi

# Build the testbench
echo "run: building"
sources=(
  "$root/rtl/channel/gf1024_pkg.sv"
  "$root/rtl/channel/syndrome_unit.sv"
  "$root/rtl/channel/key_solver.sv"
  "$root/rtl/channel/chien_forney.sv"
  "$root/rtl/channel/channel_ctrl.sv"
  "$root/rtl/channel/syndrome_reader.sv"
  "$root/rtl/channel/bm_queue.sv"
  "$root/rtl/channel/chien_queue.sv"
  "$root/rtl/channel/correct_reader.sv"
  "$root/rtl/channel/fec_channel.sv"
  "$root/tests/unit/channel/fec_channel_tb.sv"
)
timeout 900 verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module fec_channel_tb \
  -Mdir "$build/obj" -o fec_channel_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "run: build failed"; exit 1; }

# Run each test, or the ones named on the command line
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(clean:0 together:0 latency:0 errors:0 aborts:0 mixed:0 mixed:20 reset:0 selfcheck)
fi
status=0
for entry in "${tests[@]}"; do
  if [ "$entry" = selfcheck ]; then
    # Every check must catch a planted fault
    for plant in 1:clean 2:clean 3:errors 4:clean 5:clean 6:aborts 7:clean; do
      code=${plant%%:*}
      name=${plant#*:}
      log=$build/selfcheck-$code.log
      if timeout 900 "$build/obj/fec_channel_tb" +test="$name" +idle=2 +codewords=40 +seed=1 \
          +vectors="$vectors" +vector_count="$vector_count" +break="$code" > "$log" 2>&1; then
        echo "run: planted fault $code was not caught, see $log"
        status=1
      else
        echo "run: planted fault $code caught: $(grep -m1 ERROR "$log" | sed 's/^tb: //')"
      fi
    done
    continue
  fi
  name=${entry%%:*}
  idle=${entry#*:}
  log=$build/$name-$idle.log
  echo "run: $name with $idle% idle"
  if timeout 900 "$build/obj/fec_channel_tb" +test="$name" +idle="$idle" +codewords="${CODEWORDS:-240}" \
      +seed="${SEED:-1}" +vectors="$vectors" +vector_count="$vector_count" ${EXTRA:-} > "$log" 2>&1; then
    grep -E "^tb: (PASS|last symbol|most|correction pass|[0-9]+ checked)" "$log" | sed 's/^/  /'
  else
    grep -E "ERROR|FAIL|Assertion|error" "$log" | head -10 | sed 's/^/  /'
    echo "run: $name failed, see $log"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "run: all passed"
else
  echo "run: FAILED"
fi
exit $status
