#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# a signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0
step "reference model" python3 -m pytest -q -p no:cacheprovider tests/test_refmodel.py
step "sign-off design, bench, coverage and mutants, partition" make bench-quad
step "sign-off design, bench, coverage and mutants, top" make bench-top
step "bench scan run on the RTL" make bench-scan
step "link pipeline count with the PHY timing" make verify-lane-capture
step "testbench against the rising-edge PHY capture" make bench-damage
step "partition flow through placement" make place-quad
step "partition floorplan and scan targets" python3 scripts/check_floorplan.py quad build/quad/placed.def
step "floorplan check on bad inputs" python3 -m pytest -q -p no:cacheprovider tests/test_check_floorplan.py
step "layout, scan, clock, timing and hand-off checks on bad inputs" python3 -m pytest -q -p no:cacheprovider -m "not layout" \
  tests/test_layout_check.py tests/test_scan_check.py tests/test_clock_checks.py tests/test_timing_checks.py \
  tests/test_scan_enable_checks.py tests/test_handoff.py tests/test_hold_causes.py
step "partition equivalence" make equivalence-quad
step "sign-off early, partition" make early-quad
step "sign-off early, top" make early-top-synth

echo
if [ "$failed" -ne 0 ]; then
  printf 'failed step: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
