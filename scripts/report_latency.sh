#!/usr/bin/env bash
# Latency report of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
report_dir=${REPORT_DIR:-$root/build/reports}
build=${LATENCY_BUILD:-$report_dir/latency}
tests=(workload sqpsk qpsk qam16 qam64 aborts protocol reset_core reset_half reset_qtr csr)
modulations=(SQPSK QPSK 16-QAM 64-QAM)

fail() {
  echo "latency: FAIL: $1"
  rm -f "${report:-}"
  exit 1
}

mkdir -p "$build" "$report_dir"
build=$(cd "$build" && pwd)
report_dir=$(cd "$report_dir" && pwd)
report=$report_dir/latency.rpt
rm -f "$report"

# Keep Verilator to two CPUs
# The pilot loop script builds with four jobs, so it runs pinned to the last
# two CPUs this shell may use.
jobs=2
cpus=$(python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[-2:])))')

# Collect the design files, with the macro models in place of the stubs
mapfile -t design < <(python3 -c 'import json,sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' "$root/design.json")
[ "${#design[@]}" -gt 0 ] || fail "no design files in design.json"
sources=(
  "${design[@]/#/$root/}"
  "$root"/model/macros/*.sv
  "$root/model/demod_model_pkg.sv"
  "$root/tb/demod_tb_pkg.sv"
  "$root/tb/rugao_demod_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build the bench
echo "latency: building the bench in $build ($jobs jobs)"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module rugao_demod_tb --Mdir "$build/obj" -o rugao_demod_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  fail "the bench does not build, see $build/build.log"
fi

# Run every test and collect the latency of each modulation
declare -A symbols low high
for test in "${tests[@]}"; do
  log=$build/run_$test.log
  echo "latency: running $test"
  (cd "$root" && "$build/obj/rugao_demod_tb" +verilator+seed+1 +test="$test" +period_ns=0.947) > "$log" 2>&1 \
    || fail "$test exited with an error, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "$test did not pass, see $log"
  while read -r line; do
    if [[ $line =~ ^LATENCY\ ([0-9A-Z-]+)\ symbols\ ([0-9]+)\ min\ (-?[0-9]+)\ max\ (-?[0-9]+)$ ]]; then
      name=${BASH_REMATCH[1]}
      count=${BASH_REMATCH[2]}
      [[ " ${modulations[*]} " == *" $name "* ]] || fail "$test: unknown modulation in '$line'"
      symbols[$name]=$(( ${symbols[$name]:-0} + count ))
      if [ -z "${low[$name]:-}" ] || [ "${BASH_REMATCH[3]}" -lt "${low[$name]}" ]; then low[$name]=${BASH_REMATCH[3]}; fi
      if [ -z "${high[$name]:-}" ] || [ "${BASH_REMATCH[4]}" -gt "${high[$name]}" ]; then high[$name]=${BASH_REMATCH[4]}; fi
      echo "latency: $test: $name $count symbols, ${BASH_REMATCH[3]} to ${BASH_REMATCH[4]} core cycles"
    else
      fail "$test: unparsed line '$line'"
    fi
  done < <(grep '^LATENCY' "$log" || true)
done
for name in "${modulations[@]}"; do
  [ -n "${symbols[$name]:-}" ] || fail "no test measured a $name symbol"
done

# Run the pilot loop bench
echo "latency: running the pilot loop bench on CPUs $cpus"
pilot_log=$build/pilot_loop.log
BUILD_DIR=$build/pilot_loop taskset -c "$cpus" "$root/tests/pilot_loop/run.sh" > "$pilot_log" 2>&1 \
  || fail "the pilot loop bench failed, see $pilot_log"
pilot=$(grep '^pilot_loop: [0-9]* symbols,' "$pilot_log" || true)
pattern='^pilot_loop: ([0-9]+) symbols, ([0-9]+) core cycles, ([0-9]+) clk_qtr cycles each, limit ([0-9]+) clk_qtr cycles$'
[[ $pilot =~ $pattern ]] || fail "unparsed pilot loop summary '$pilot' in $pilot_log"
pilot_symbols=${BASH_REMATCH[1]}
pilot_core=${BASH_REMATCH[2]}
pilot_qtr=${BASH_REMATCH[3]}
pilot_limit=${BASH_REMATCH[4]}
echo "latency: pilot loop $pilot_core core cycles, $pilot_qtr clk_qtr cycles"

# Write the report
{
  echo "Symbol latency, first sample of a symbol to its last LLR, in clk_core cycles"
  echo "RTL bench under Verilator, clk_core 0.947 ns, tests: ${tests[*]}"
  echo
  printf '%-10s %8s %6s %6s %7s\n' Modulation Symbols Min Max Spread
  for name in "${modulations[@]}"; do
    printf '%-10s %8d %6d %6d %7d\n' "$name" "${symbols[$name]}" "${low[$name]}" "${high[$name]}" \
      $(( ${high[$name]} - ${low[$name]} ))
  done
  echo
  echo "Pilot loop, last pilot read to first corrected data bin (64-QAM, $pilot_symbols symbols)"
  printf '%-10s %8s %6s\n' Clock Cycles Limit
  printf '%-10s %8d %6s\n' clk_core "$pilot_core" -
  printf '%-10s %8d %6d\n' clk_qtr "$pilot_qtr" "$pilot_limit"
} > "$report"
echo "latency: $report written"
