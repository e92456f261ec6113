#!/bin/bash
set -u

name=$1
out=$2
expect=$3
script=tests/cases/align_proof/$name.sed

rm -rf "$out" && mkdir -p "$out"

# copy of the lane chain under its own module names, then the change of the case
cat rtl/lrm_lane_align.sv rtl/lrm_lane_descramble.sv rtl/lrm_lane_crc.sv |
  sed -f verify/align_proof/rename.sed > "$out/renamed.sv"
if [ "$name" = design ]; then
  cp "$out/renamed.sv" "$out/lane_copy.sv"
elif [ -f "$script" ]; then
  sed -f "$script" "$out/renamed.sv" > "$out/lane_copy.sv"
  if cmp -s "$out/renamed.sv" "$out/lane_copy.sv"; then
    echo "$name: FAIL, $script changes nothing"
    exit 1
  fi
else
  echo "$name: FAIL, $script is missing"
  exit 1
fi
diff "$out/renamed.sv" "$out/lane_copy.sv" > "$out/change.diff"

# status word and seconds of one task
run_task() {
  local task=$1
  local start=$SECONDS
  ALIGN_PROOF_COPY="$out/lane_copy.sv" sby -f -d "$out/$task" verify/align_proof/align_proof.sby "$task" \
    > "$out/$task.log" 2>&1
  local status
  status=$(awk '{ print $1; exit }' "$out/$task/status" 2>/dev/null)
  echo "${status:-NONE} $((SECONDS - start))"
}

# each failed assertion of a failed task with the first step it fails in, earliest first
failed_asserts() {
  sed -n 's/^ *failed assertion align_miter\.\([a-z0-9_]*\) at .* step \([0-9]*\)$/\1 \2/p' "$out/$1/FAIL" 2>/dev/null |
    sort -k1,1 -k2,2n | awk '!seen[$1]++' | sort -k2,2n
}

read -r prove_status prove_time < <(run_task prove)
read -r edges_status edges_time < <(run_task prove_edges)
report="prove $prove_status ${prove_time} s, prove_edges $edges_status ${edges_time} s"

if [ "$expect" = equal ]; then
  if [ "$prove_status" = PASS ] && [ "$edges_status" = PASS ]; then
    echo "$name: PASS, proven equal ($report)"
    exit 0
  fi
  echo "$name: FAIL, not proven equal ($report)"
  exit 1
fi

# a case that must differ: both inductions fail, and a trace from reset reaches an output
read -r bmc_status bmc_time < <(run_task bmc)
report="$report, bmc $bmc_status ${bmc_time} s"
first=$(failed_asserts bmc | head -n 1)
port=$(failed_asserts bmc | grep '_equal ' | head -n 1)

induction_failed() {
  [ "$1" = UNKNOWN ] || [ "$1" = FAIL ]
}

if induction_failed "$prove_status" && induction_failed "$edges_status" &&
  [ "$bmc_status" = FAIL ] && [ -n "$port" ]; then
  echo "$name: PASS, differs as expected ($report; first failure ${first% *} in cycle ${first#* }," \
    "first output difference ${port% *} in cycle ${port#* })"
  exit 0
fi
echo "$name: FAIL, no output difference shown ($report; ${first:-no failed assertion})"
exit 1
