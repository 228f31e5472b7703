#!/usr/bin/env bash
# Clock gate check of bin_power: the top-level bench with tb/bin_power_gate_check.sv
# bound into the unit, built by Verilator. Usage: scripts/check_clock_gate.sh [RTL_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2> /dev/null && pwd) || { echo "GATE_CHECK FAIL no RTL folder ${1:-}"; exit 1; }
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
runs=("+test=basic" "+test=workload" "+test=random_ready +ready=random +gaps +seed=3")

fail() {
  echo "GATE_CHECK FAIL $*"
  exit 1
}

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
sources=()
while read -r file; do
  [ -f "$rtl/$(basename "$file")" ] || fail "missing $rtl/$(basename "$file")"
  sources+=("$rtl/$(basename "$file")")
done <<< "$files"

# Macro and cell models
# The kit's fakeram models OR a write into the old word, so working copies
# write plainly, and their specify blocks are dropped.
for macro in fakeram_256x128 fakeram_256x64; do
  [ -f "$kit/$macro.v" ] || fail "missing $kit/$macro.v"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$macro.v" > "$work/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$work/$macro.v" || fail "write of $macro.v not as expected"
done
cat > "$work/icg.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Build
cd "$root" || fail "cannot enter $root"
timeout 600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module prach_detector_tb --Mdir "$work/obj" -o bench -I"$rtl" \
  "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" "$root/tb/models/fakeram7_128x64.sv" \
  "$root/tb/models/fakeregfile_64x64.sv" "$work/icg.sv" "${sources[@]}" \
  "$root/tb/bin_power_gate_check.sv" "$root/tb/prach_detector_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -m5 -i error "$work/build.log"; fail "Verilator could not build the bench"; }

# Runs
status=0
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/bench" $run > "$work/run.log" 2>&1
  code=$?
  line=$(grep "^GATE_CHECK" "$work/run.log")
  echo "$run: ${line:-no gate check line}"
  if grep -q "BENCH FAIL" "$work/run.log" || ! grep -q "^BENCH PASS" "$work/run.log" || [ $code -ne 0 ]; then
    grep -m3 "BENCH FAIL" "$work/run.log"
    echo "GATE_CHECK FAIL $run did not pass (exit $code)"
    status=1
  elif [ -z "$line" ]; then
    echo "GATE_CHECK FAIL $run: the check was not bound"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
echo "GATE_CHECK PASS"
