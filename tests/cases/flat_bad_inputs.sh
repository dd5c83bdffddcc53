#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
bank_spef=${FLAT_BANK_SPEF:-$root/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.spef}
top_netlist=${FLAT_TOP_NETLIST:-$root/build/bauxite_iq/results/asap7/bauxite_iq/base/6_final.v}
published=${FLAT_LATENCY:-$root/build/bauxite_iq/bank/iq_bank_slow_latency.txt}
out=${FLAT_CASES_OUT:-$root/build/own/flat/cases}
mkdir -p "$out"

# case name, expected miss, mode, then the settings that make the input bad; FLAT_CASES names a subset to run
expect_failure() {
  local name=$1 message=$2 mode=$3
  shift 3
  if [ -n "${FLAT_CASES:-}" ] && [[ " $FLAT_CASES " != *" $name "* ]]; then
    return 0
  fi
  env "$@" FLAT_OUT="$out/$name" "$root/scripts/flat_timing.sh" slow "$mode" > "$out/$name.out" 2>&1
  local status=$?
  local report=$out/$name/slow_$mode.rpt
  if [ $status -eq 0 ]; then
    echo "flat case $name: passed, expected a failure"
    return 1
  fi
  if [ ! -f "$report" ] || ! grep -q -- "$message" "$report"; then
    echo "flat case $name: failed without the miss '$message'"
    tail -5 "$out/$name.out"
    return 1
  fi
  echo "flat case $name: fails as expected"
  grep -- "$message" "$report" | head -4
}

misses=0

# the bank netlist left out
expect_failure bank_netlist_missing "bauxite_iq does not link" func FLAT_BANK_NETLIST=/dev/null || misses=$((misses + 1))

# the clock pin of one bank left open in the top
sed '/iq_bank u_bank2 (/s/\.clk([^)]*)/.clk()/' "$top_netlist" > "$out/open_clock.v"
expect_failure open_clock "bank pins not connected in the top, first u_bank2/clk" func FLAT_TOP_NETLIST="$out/open_clock.v" \
  || misses=$((misses + 1))

# the bank SPEF left out for one instance
expect_failure spef_missing_bank "no parasitics given for u_bank2" func \
  FLAT_BANK_SPEFS="u_bank0=$bank_spef u_bank1=$bank_spef u_bank3=$bank_spef" || misses=$((misses + 1))

# the published max latency 50 ps off
if grep -q "^max " "$published"; then
  awk '$1 == "max" { $2 += 50 } { print }' "$published" > "$out/latency_off.txt"
  expect_failure latency_off "u_bank3 max latency .* published, -[3-6][0-9]\.[0-9] ps" func FLAT_LATENCY="$out/latency_off.txt" || misses=$((misses + 1))
else
  echo "flat case latency_off: $published has no max line"
  misses=$((misses + 1))
fi

# a published latency line that is not read
sed 's/^mean .*/mean 250 ps/' "$published" > "$out/latency_unit.txt"
expect_failure latency_unit "published latency line .* is not read" func FLAT_LATENCY="$out/latency_unit.txt" || misses=$((misses + 1))

# every hold buffer and single-drive scan flop of the top swapped to SLVT, which speeds the scan links past their hold
sed -e 's/^\( *\)BUFx2_ASAP7_75t_R hold/\1BUFx2_ASAP7_75t_SL hold/' -e 's/^\( *\)SDFHx1_ASAP7_75t_L /\1SDFHx1_ASAP7_75t_SL /' \
  "$top_netlist" > "$out/fast_scan_links.v"
expect_failure fast_scan_links "scan_paths hold slack -" shift FLAT_TOP_NETLIST="$out/fast_scan_links.v" || misses=$((misses + 1))

# every hold buffer of the top swapped to BUFx24, which takes the hold buffers over the area limit
sed -e 's/^\( *\)BUF[A-Za-z0-9]*_ASAP7_75t_\([A-Z]*\) hold/\1BUFx24_ASAP7_75t_\2 hold/' "$top_netlist" > "$out/large_hold_buffers.v"
expect_failure large_hold_buffers "hold buffers take .* limit under 10%" func FLAT_TOP_NETLIST="$out/large_hold_buffers.v" \
  || misses=$((misses + 1))

if [ $misses -gt 0 ]; then
  echo "flat cases: $misses misses"
  exit 1
fi
echo "flat cases: every bad input fails${FLAT_CASES:+ (of: $FLAT_CASES)}"
