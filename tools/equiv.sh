#!/usr/bin/env bash
# Equivalence of a placed level

set -euo pipefail

usage() {
  echo "usage: $0 --top TOP --netlist FILE --out DIR [--clock PORT].. [--hold PORT=VALUE].. [--remove-port PORT].. [--wall SECONDS] [--fault] RTL.." >&2
  exit 2
}

# Read the options, then the RTL files in order
top=""
netlist=""
out=""
wall=600
fault=0
clocks=()
holds=()
removed=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --hold) holds+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --fault) fault=1; shift ;;
    --*) usage ;;
    *) break ;;
  esac
done
[[ -n $top && -n $netlist && -n $out && ${#clocks[@]} -gt 0 && $# -gt 0 ]] || usage
[[ -f $netlist ]] || { echo "equiv: no netlist $netlist" >&2; exit 1; }
threads=${THREADS:-4}
tools_dir=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

# Work in the real folder, since the checker refuses paths through links and inputs beside its job
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# Write the reference from the RTL, without the ports that the stitched chains drive
echo "equiv: reference of $top from $# RTL files"
ref_options=()
for port in "${removed[@]}"; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" --threads "$threads" "${ref_options[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
echo "equiv: reference findings by kind:" $(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | awk '{print $2 "=" $1}')

# Copy the netlist without those ports and without taps and fillers, which have no function
echo "equiv: copy of $netlist"
copy_options=(--drop-cells 'TAPCELL*' --drop-cells 'FILLER*' --drop-cells 'DECAP*')
for port in "${removed[@]}"; do
  copy_options+=(--remove-port "$port")
done
if [[ $fault -eq 1 ]]; then
  copy_options+=(--fault AO21x1_ASAP7_75t_R)
fi
python3 "$tools_dir/copy_netlist.py" "${copy_options[@]}" "$netlist" "$work/in/netlist.v"

# Fill in the job
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=""
for lib in SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
  AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz; do
  libs+="${libs:+, }'$lib_dir/asap7sc7p5t_$lib'"
done
clock_list=$(printf "'%s', " "${clocks[@]}")
constant_list=$(printf "%s, " "${holds[@]/=/: }")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@CONSTANTS@|${constant_list%, }|" -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
  "$tools_dir/equiv.yaml" > "$work/job.yaml"

# Run the check, with a hard stop a little after its own budget
echo "equiv: checking $top with $threads threads and a budget of $wall s"
status=0
(cd "$work" && timeout $((wall + 120)) eqcheck --config job.yaml) || status=$?
grep -q 'Verdict:' "$work/eqcheck.log" 2>/dev/null && sed -n 's/.*Verdict: /equiv: verdict /p' "$work/eqcheck.log" || echo "equiv: the check wrote no verdict"
echo "equiv: exit $status after $(($(date +%s) - start)) s"

# Pass on exit 0 alone, or on exit 1 where a fault was put in
if [[ $fault -eq 1 ]]; then
  if [[ $status -eq 1 ]]; then
    echo "equiv: the check found the fault, as it must"
    exit 0
  fi
  echo "equiv: FAIL, the check did not find the fault"
  exit 1
fi
if [[ $status -eq 0 ]]; then
  echo "equiv: PASS, $top netlist equals its RTL"
  exit 0
fi
echo "equiv: FAIL, exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
exit 1
