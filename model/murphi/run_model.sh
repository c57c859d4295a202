#!/bin/sh
# Build and run one Murphi model
#
# run_model.sh SOURCE OUTDIR NAME EXPECT [EDIT...]
# EXPECT is "pass", or a message that the run must report. Each EDIT is a
# sed expression applied to a copy of SOURCE, and it must change the copy.
set -eu

source=$1
outdir=$2
name=$3
expect=$4
shift 4
threads=${MODEL_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}

# Apply the edits to a copy
mkdir -p "$outdir"
model="$outdir/$name.m"
cp "$source" "$model"
for edit in "$@"; do
  cp "$model" "$model.before"
  sed -i -e "$edit" "$model"
  if cmp -s "$model" "$model.before"; then
    echo "model $name: edit did not apply: $edit"
    exit 1
  fi
done
rm -f "$model.before"

# Generate and compile the verifier
echo "model $name: generating the verifier"
rumur --threads "$threads" --colour off --deadlock-detection off \
  --output "$outdir/$name.c" "$model"
echo "model $name: compiling"
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

# Run it, bounded in time
echo "model $name: checking"
start=$(date +%s)
status=0
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" \
  | tail -1 | awk '{print $1}')
if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, no result within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$outdir/$name.log"; then
    echo "model $name: pass, ${states:-?} states, $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, see $outdir/$name.log"
  grep -A2 'error trace for' "$outdir/$name.log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q -- "$expect" "$outdir/$name.log"; then
  echo "model $name: failed as expected ($expect), $seconds s"
  exit 0
fi
echo "model $name: FAIL, expected the message: $expect"
exit 1
