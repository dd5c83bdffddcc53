#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
bank_sdc=${DERATE_SDC:-$root/constraints/iq_bank.sdc}
out=${DERATE_CASES_OUT:-$root/build/own/derate/cases}
mkdir -p "$out"
export SIGNOFF_MODE=${SIGNOFF_MODE:-func}

run_check() {
  local name=$1 corner=$2
  shift 2
  env "$@" DERATE_CORNER="$corner" openroad -exit -no_init -no_splash -threads 4 "$root/scripts/derate_check.tcl" \
    > "$out/$name.out" 2>&1
}

# case name, corner, expected miss, then the settings that make the input bad; DERATE_CASES names a subset to run
expect_failure() {
  local name=$1 corner=$2 message=$3
  shift 3
  if [ -n "${DERATE_CASES:-}" ] && [[ " $DERATE_CASES " != *" $name "* ]]; then
    return 0
  fi
  run_check "$name" "$corner" "$@"
  local status=$?
  if [ $status -eq 0 ]; then
    echo "derate case $name: passed, expected a failure"
    return 1
  fi
  if ! grep -q -- "derate check: miss: $message" "$out/$name.out"; then
    echo "derate case $name: failed without the miss '$message'"
    grep -v "^\[INFO" "$out/$name.out" | tail -5
    return 1
  fi
  echo "derate case $name: fails as expected"
  grep -- "derate check: miss: $message" "$out/$name.out" | head -2
}

expect_pass() {
  local name=$1 corner=$2
  if [ -n "${DERATE_CASES:-}" ] && [[ " $DERATE_CASES " != *" $name "* ]]; then
    return 0
  fi
  run_check "$name" "$corner" DERATE_SDC="$bank_sdc"
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "derate check: $corner PASS" "$out/$name.out"; then
    echo "derate case $name: exit $status, expected a pass"
    grep "derate check:" "$out/$name.out" | tail -5
    return 1
  fi
  echo "derate case $name: passes as expected"
}

# sed that must change exactly the given number of lines
make_sdc() {
  local file=$1 lines=$2 script=$3
  sed "$script" "$bank_sdc" > "$file"
  local changed
  changed=$(diff "$bank_sdc" "$file" | grep -c '^<')
  if [ "$changed" -ne "$lines" ]; then
    echo "derate cases: $(basename "$file") changes $changed lines of $bank_sdc, expected $lines"
    return 1
  fi
}

misses=0
if [ ! -r "$bank_sdc" ]; then
  echo "derate cases: $bank_sdc cannot be read"
  exit 1
fi

# the constraints as they are, at both corners
expect_pass current_slow slow || misses=$((misses + 1))
expect_pass current_fast fast || misses=$((misses + 1))

# the macro's delays derated and its checks left as the library gives them
make_sdc "$out/check_derate_missing.sdc" 2 '/set_timing_derate .*-cell_check/d' &&
  expect_failure check_derate_missing slow "[0-9]* waddr_in setup values are not the library's times 1.10" \
    DERATE_SDC="$out/check_derate_missing.sdc" || misses=$((misses + 1))

# the late check factor alone, which leaves hold underated
make_sdc "$out/late_check_only.sdc" 1 '/set_timing_derate -early .*-cell_check/d' &&
  expect_failure late_check_only fast "[0-9]* wmask_in hold values are not the library's times 1.10" \
    DERATE_SDC="$out/late_check_only.sdc" || misses=$((misses + 1))

# a 5% check derate
make_sdc "$out/check_derate_small.sdc" 2 '/-cell_check/s/1\.10/1.05/' &&
  expect_failure check_derate_small slow "[0-9]* wen_in hold values are not the library's times 1.10" \
    DERATE_SDC="$out/check_derate_small.sdc" || misses=$((misses + 1))

# a netlist that is not there
expect_failure netlist_missing slow ".*missing.odb cannot be read" DERATE_SDC="$bank_sdc" \
  DERATE_NETLIST="$out/missing.odb" || misses=$((misses + 1))

if [ $misses -gt 0 ]; then
  echo "derate cases: $misses misses"
  exit 1
fi
echo "derate cases: the constraints pass and every bad input fails${DERATE_CASES:+ (of: $DERATE_CASES)}"
