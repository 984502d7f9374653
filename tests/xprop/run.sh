#!/usr/bin/env bash
# Four-state run under Icarus
# Usage: run.sh [NETLIST | --rtl] [--unknown PORT]
# With --rtl, the RTL of design.json is elaborated and simulated with its macro models.
# With --unknown, a copy of the top drives PORT to X as well, and the run must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/checks/xprop}
netlist=$root/build/flow/synth/rugao_demod.v
unknown_port=""
rtl=0
while [ $# -gt 0 ]; do
  case $1 in
    --unknown) unknown_port=$2; shift 2 ;;
    --rtl) rtl=1; shift ;;
    *) netlist=$1; shift ;;
  esac
done
mkdir -p "$build"

# Elaborate the RTL into one Verilog file
# Icarus 13 stops on a member select of an array of packed structures
# (elab_expr.cc assertion), which the equalizer and demapper use throughout,
# so the RTL is read by the synthesis front end (read_slang), its processes are
# turned into registers and multiplexers (proc) and written out unoptimized.
# An unknown condition then reaches both arms of a multiplexer, which is at
# least as pessimistic as the RTL's if statement. The macros and the clock-gate
# cell stay instances, simulated with their models.
if [ $rtl -eq 1 ]; then
  netlist=$build/rugao_demod_rtl.v
  echo "xprop: RTL of ${DESIGN_JSON:-design.json}, elaborated by yosys"
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-$root/design.json}")
  printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\nendmodule\n' > "$build/icg_stub.sv"
  if ! (cd "$root" && yosys -q -l "$build/elaborate.log" -p "read_slang $build/icg_stub.sv $files; hierarchy -top rugao_demod; proc; bwmuxmap; opt_clean; write_verilog -noattr $netlist") > /dev/null 2>&1; then
    tail -5 "$build/elaborate.log"
    echo "xprop: elaboration failed, see $build/elaborate.log"
    echo "xprop: FAIL"
    exit 1
  fi
fi

if [ ! -s "$netlist" ]; then
  echo "xprop: $netlist is missing"
  echo "xprop: FAIL"
  exit 1
fi

# Drive one output unknown in a copy
if [ -n "$unknown_port" ]; then
  copy=$build/rugao_demod_unknown.v
  echo "xprop: copying $netlist with $unknown_port driven to X"
  awk -v port="$unknown_port" '
    /^module rugao_demod[ (]/ { top = 1 }
    top && /^endmodule/ { print "  assign " port " = 1'"'"'bx;"; top = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }
  ' "$netlist" > "$copy"
  netlist=$copy
fi

echo "xprop: netlist $netlist"
"$root/tests/gates/cell_models.sh" "$build/cells"

echo "xprop: compiling with Icarus"
if ! iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb \
    "$build/cells/asap7_R.v" "$build/cells/asap7_L.v" "$build/cells/asap7_SL.v" \
    "$root"/model/macros/*.sv "$netlist" "$root/tests/xprop/xprop_tb.sv" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  echo "xprop: compile failed, see $build/compile.log"
  echo "xprop: FAIL"
  exit 1
fi

echo "xprop: running"
vvp -n "$build/xprop.vvp" 2>&1 | grep -v "^VCD\|sorry" | tee "$build/run.log"
if ! grep -q "^xprop: PASS" "$build/run.log"; then
  grep -q "^xprop: FAIL" "$build/run.log" || echo "xprop: FAIL (the simulation gave no verdict)"
  exit 1
fi
