#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/iq_bank/orfs/results/asap7/iq_bank/base
bank=${METRICS_BANK_ODB:-$root/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.odb}
bank_placed=${METRICS_BANK_PLACED_ODB:-$results/3_place.odb}
top=${METRICS_TOP_ODB:-$root/build/bauxite_iq/results/asap7/bauxite_iq/base/6_final.odb}
out=$root/build/own/metrics/cases
mkdir -p "$out"

# case script, good database, bad database
make_case() {
  rm -f "$3"
  if ! CASE_IN=$2 CASE_OUT=$3 openroad -no_init -no_splash -exit "$root/tests/cases/metrics_$1.tcl" > "$out/$1.log" 2>&1; then
    echo "metrics case $1: the bad database was not built, see $out/$1.log"
    return 1
  fi
}

# case name, bank, top, expected message
expect_failure() {
  local name=$1 case_bank=$2 case_top=$3 message=$4
  METRICS_BANK_ODB=$case_bank METRICS_BANK_PLACED_ODB=$bank_placed METRICS_TOP_ODB=$case_top \
    METRICS_REPORT=$out/$name.rpt openroad -no_init -no_splash -exit "$root/scripts/layout_metrics.tcl" \
    > "$out/$name.out" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "metrics case $name: passed, expected a failure"
    return 1
  fi
  if ! grep -q "layout_metrics: FAIL $message" "$out/$name.out"; then
    echo "metrics case $name: failed without the message '$message'"
    grep "layout_metrics: FAIL" "$out/$name.out"
    return 1
  fi
  echo "metrics case $name: fails as expected"
  grep "layout_metrics: FAIL $message" "$out/$name.out"
}

misses=0
make_case hold_buffers "$bank" "$out/iq_bank_hold.odb" &&
  expect_failure hold_buffers "$out/iq_bank_hold.odb" "$top" "hold-buffer area is" || misses=$((misses + 1))
make_case slvt "$bank" "$out/iq_bank_slvt.odb" &&
  expect_failure slvt "$out/iq_bank_slvt.odb" "$top" "SLVT cells are" || misses=$((misses + 1))
make_case channel "$top" "$out/bauxite_iq_channel.odb" &&
  expect_failure channel "$bank" "$out/bauxite_iq_channel.odb" "channel u_bank0 to u_bank1 is" || misses=$((misses + 1))
rm -f "$out/missing.odb"
expect_failure top_as_bank "$top" "$top" ".* holds bauxite_iq, expected iq_bank" || misses=$((misses + 1))
expect_failure bank_as_top "$bank" "$bank" ".* holds iq_bank, expected bauxite_iq" || misses=$((misses + 1))
expect_failure missing "$bank" "$out/missing.odb" ".* cannot be read" || misses=$((misses + 1))

if [ $misses -gt 0 ]; then
  echo "metrics cases: $misses misses"
  exit 1
fi
echo "metrics cases: every bad input fails"
