#!/usr/bin/env bash
# Decoder unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_decoder}
seed=${SEED:-1}
rtl=$root/rtl/channel
here=$root/tests/unit/decoder

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Build one bench
build_bench() {
  local unit=$1
  echo "== building ${unit}_tb"
  timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-INITIALDLY \
    --top-module "${unit}_tb" -Mdir "$build/obj_$unit" \
    "$rtl/gf1024_pkg.sv" "$rtl/$unit.sv" "$here/${unit}_tb.sv" > "$build/build_$unit.log" 2>&1 \
    || { echo "FAIL: ${unit}_tb does not build, see $build/build_$unit.log"; exit 1; }
}

# Run one bench against a vector folder
run_bench() {
  local unit=$1
  local vectors=$2
  local log=$3
  timeout 600 "$build/obj_$unit/V${unit}_tb" +vectors="$vectors" +verilator+seed+"$seed" > "$log" 2>&1
}

mkdir -p "$build"
echo "== vectors, seed $seed"
python3 "$here/make_vectors.py" --out "$build/vectors" --seed "$seed"
python3 "$here/make_vectors.py" --out "$build/vectors_bad" --seed "$seed" --corrupt > /dev/null

failures=0
for unit in syndrome_unit key_solver chien_forney; do
  build_bench "$unit"
  echo "== running ${unit}_tb"
  if run_bench "$unit" "$build/vectors" "$build/run_$unit.log"; then
    grep -E "PASS" "$build/run_$unit.log"
  else
    tail -n 20 "$build/run_$unit.log"
    echo "FAIL: $unit, see $build/run_$unit.log"
    failures=$((failures + 1))
  fi

  # Prove that the bench notices a wrong expectation
  echo "== ${unit}_tb against a corrupted expectation"
  if run_bench "$unit" "$build/vectors_bad" "$build/bad_$unit.log"; then
    echo "FAIL: $unit passed a corrupted expectation"
    failures=$((failures + 1))
  else
    echo "   rejected as it should be: $(grep -m1 -E 'Error|FAIL' "$build/bad_$unit.log")"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures decoder checks"
  exit 1
fi
echo "PASS: decoder unit tests"
