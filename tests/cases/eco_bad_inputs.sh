#!/usr/bin/env bash
# Arguments are passed on to make, for example ECO_CORES=2.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ECO_CASE_BUILD:-build}
results=$root/$build/iq_bank/orfs/results/asap7/iq_bank
out=$root/$build/own/eco/cases
mkdir -p "$out"

# case name, expected message, make arguments
expect_failure() {
  local name=$1 message=$2
  shift 2
  make -C "$root" do-bank-eco-check BUILD=$build ECO_CHECK_TAG=case_$name "$@" > "$out/$name.out" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "eco case $name: passed, expected a failure"
    return 1
  fi
  if ! grep -q "$message" "$out/$name.out"; then
    echo "eco case $name: failed without the message '$message'"
    grep "eco_check:" "$out/$name.out" | tail -5
    return 1
  fi
  echo "eco case $name: fails as expected"
  grep "$message" "$out/$name.out" | head -3
}

misses=0
skipped=0
# The unrepaired routed bank is a bad input only while it has a hold miss at the fast corner, as bank-route-2 had;
# the release-1 bank has none, so the case is then skipped and said to be.
before=$root/$build/iq_bank/orfs/reports/asap7/iq_bank/eco/eco_before_fast.txt
if [ ! -r "$before" ]; then
  echo "eco case unrepaired: cannot run, $before is missing (run make do-bank-eco-before)"
  misses=$((misses + 1))
elif grep -q "hold_misses 0$" "$before"; then
  echo "eco case unrepaired: skipped, the routed bank has no hold miss at the fast corner ($(cat "$before"))"
  skipped=$((skipped + 1))
else
  expect_failure unrepaired "eco_check: FAIL fast hold" "$@" BANK_ECO_CHECKED=$results/base || misses=$((misses + 1))
fi
# An ECO that must gain 1 ps of setup at every corner, with no corner excused by the setup it keeps: the bank's
# setup ECO gains at SS only, and routing the bank again moves TT and FF by tenths of a picosecond either way.
expect_failure setup_loss "eco_check: FAIL .* setup" "$@" ECO_SETUP_LOSS=-1 ECO_SETUP_KEEP= || misses=$((misses + 1))
# The same, with only corners that keep 500 ps excused, which none does.
expect_failure setup_keep "eco_check: FAIL .* below the 500 ps kept" "$@" ECO_SETUP_LOSS=-1 ECO_SETUP_KEEP=500 ||
  misses=$((misses + 1))
expect_failure margin "eco_check: FAIL .* hold .* below 500 ps" "$@" ECO_CHECK_HOLD=500 || misses=$((misses + 1))
expect_failure missing "eco_check: ECO_CHECK_ODB .* cannot be read" "$@" BANK_ECO_CHECKED=$out/missing ||
  misses=$((misses + 1))

if [ $misses -gt 0 ]; then
  echo "eco cases: $misses misses"
  exit 1
fi
if [ $skipped -gt 0 ]; then
  echo "eco cases: every bad input that was run fails, $skipped skipped"
else
  echo "eco cases: every bad input fails"
fi
