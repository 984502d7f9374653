#!/bin/sh
# Build and run the SATURATED counter testbench with Verilator
# Usage: run_saturated.sh [RTL_DIR [PLUSARGS]]; RTL_DIR defaults to the project's rtl/
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
if [ $# -gt 0 ]; then
  rtl=$1
  shift
fi
work=${SATURATED_WORK:-$root/build/saturated}

if [ ! -f "$rtl/demod_demap_saturated.sv" ]; then
  echo "run_saturated: no demod_demap_saturated.sv in $rtl"
  exit 1
fi
mkdir -p "$work"

echo "run_saturated: building from $rtl"
verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module saturated_tb --Mdir "$work/obj" -o saturated_tb \
  "$rtl/demod_demap_saturated.sv" "$root/tests/unit/saturated_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

echo "run_saturated: running"
"$work/obj/saturated_tb" "$@" | tee "$work/run.log"
grep -q "saturated_tb: PASS" "$work/run.log"
