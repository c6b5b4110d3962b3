#!/bin/bash
# Runs the CI steps in order, each as its own make call, and counts them
set -uo pipefail

cd "$(dirname "$0")/.."

steps=(
  check-tools
  validate
  bench
  skips-unit
  wrap-unit
  wrap-unit-fault
  copy-unit
  mutants
  coverage-mf_bank
  coverage-mf_seq
  coverage-culiacan_mf
  synth-mf_bank
  synth-mf_seq
  synth-culiacan_mf
  place-mf_bank
  equiv-mf_bank
  early-mf_bank
  early-mf_seq
  early-culiacan_mf
  check-floorplan-mf_bank
)

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir/summary.txt"
passed=0
failed=0
start=$SECONDS

for step in "${steps[@]}"; do
  log="$log_dir/$step.log"
  step_start=$SECONDS
  if make --no-print-directory "$step" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-20s %s %5d s\n' "$step" "$result" $((SECONDS - step_start))
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

make --no-print-directory counts 2>/dev/null
echo "total $((SECONDS - start)) s, logs in $log_dir"
echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[ "$failed" -eq 0 ]
