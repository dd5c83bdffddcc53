#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl/iq_apb.sv}
if (( $# > 1 )); then
  echo "usage: scripts/apb_race.sh [IQ_APB_RTL]" >&2
  exit 1
fi
if [[ ! -f $rtl ]]; then
  echo "apb_race: no file $rtl" >&2
  echo "BENCH FAIL: no rtl"
  exit 1
fi
rtl=$(cd "$(dirname "$rtl")" && pwd)/$(basename "$rtl")
if ! command -v verilator > /dev/null || ! command -v timeout > /dev/null; then
  echo "apb_race: verilator or timeout not found" >&2
  echo "BENCH FAIL: no simulator"
  exit 1
fi
version=$(verilator --version | awk '{print $2}')
if (( ${version%%.*} < 5 )); then
  echo "apb_race: verilator $version, version 5 is needed for --timing" >&2
  echo "BENCH FAIL: no simulator"
  exit 1
fi

# the build goes to APB_RACE_WORK or a temporary folder, never into the checkout
temporary=0
if [[ -n ${APB_RACE_WORK:-} ]]; then
  work=$(realpath -m "$APB_RACE_WORK")
  given=$(realpath -ms "$APB_RACE_WORK")
  for inside in "$root" "$(realpath "$root")" "$(realpath -m "$root/build")"; do
    if [[ $given == "$inside" || $given == "$inside"/* || $work == "$inside" || $work == "$inside"/* ]]; then
      echo "apb_race: $APB_RACE_WORK is inside the checkout or its build folder" >&2
      echo "BENCH FAIL: build folder"
      exit 1
    fi
  done
  mkdir -p "$work" || exit 1
else
  work=$(mktemp -d) || exit 1
  temporary=1
fi
rm -rf "$work/obj"
start=$SECONDS
echo "apb_race: $(verilator --version | awk '{print $1, $2}'), $rtl"

# verilator, because icarus merges a forced submodule port with the net that drives it
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY --top-module iq_apb_tb -Mdir "$work/obj" \
    "$root/rtl/iq_pkg.sv" "$root/rtl/iq_sync.sv" "$rtl" "$root/tb/iq_apb_tb.sv" > "$work/build.log" 2>&1; then
  grep '^%' "$work/build.log" | head -20 >&2
  echo "apb_race: build failed, see $work/build.log" >&2
  echo "BENCH FAIL: build"
  exit 1
fi

timeout 600 "$work/obj/Viq_apb_tb" > "$work/simulation.log" 2>&1
simulation=$?
grep -E '^(group|FAIL|bench error|[0-9]+ cases|BENCH)' "$work/simulation.log"
if (( simulation != 0 )); then
  echo "BENCH FAIL: simulation exit $simulation"
fi
if (( simulation != 0 )) || ! grep -q '^BENCH PASS$' "$work/simulation.log" \
    || grep -q '^BENCH FAIL' "$work/simulation.log"; then
  echo "apb_race: fail ($((SECONDS - start)) s), see $work/simulation.log"
  exit 1
fi
echo "apb_race: pass ($((SECONDS - start)) s)"
if (( temporary )); then
  rm -rf "$work"
fi
