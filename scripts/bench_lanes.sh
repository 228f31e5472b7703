#!/usr/bin/env bash
# Sign-off testbench on a copy of the RTL built at another DETECTOR_LANES.
# Usage: scripts/bench_lanes.sh LANES OUTDIR
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
config=${SIGNOFF_CONFIG:-signoff/prach_detector.toml}

fail() {
  echo "LANES FAIL $*"
  exit 1
}

elapsed() {
  local micro=$((${EPOCHREALTIME/[.,]/} - $1))
  printf "%d.%d" $((micro / 1000000)) $((micro % 1000000 / 100000))
}

# design.json and sign-off configuration fields, lists one entry a line
design() {
  python3 - "$root/design.json" "$@" << 'EOF'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if isinstance(value, list) else value.get(key)
    if value is None:
        break
if isinstance(value, list):
    print("\n".join(map(str, value)))
elif value is not None:
    print(value)
EOF
}

macro_models() {
  python3 - "$root/$config" "$1" << 'EOF'
import sys, tomllib
macros = tomllib.load(open(sys.argv[1], "rb")).get("macro", [])
for macro in macros:
    if macro.get("name") == sys.argv[2]:
        print("\n".join(macro.get("model", [])))
EOF
}

# Arguments
[ $# -eq 2 ] || fail "usage: scripts/bench_lanes.sh LANES OUTDIR"
lanes=$1
[[ $lanes =~ ^[12]$ ]] || fail "LANES must be 1 or 2, not '$lanes'"
mkdir -p "$2" || fail "cannot create $2"
outdir=$(cd "$2" && pwd)
[ "$outdir" != "$root" ] || fail "OUTDIR must not be the project root"

for tool in verilator make python3 prlimit timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The first Verilator on PATH can be a distribution build older than the
# one sign-off uses, which rejects the RTL, so take the first 5.046 or later.
verilator=
for candidate in $(which -a verilator); do
  version=$("$candidate" --version | awk '{print $2}')
  if [ "$(printf '%s\n5.046\n' "$version" | sort -V | head -1)" = "5.046" ]; then
    verilator=$candidate
    break
  fi
done
[ -n "$verilator" ] || fail "no Verilator 5.046 or later on PATH"

# Design description
cd "$root" || fail "cannot enter $root"
[ -f "$config" ] || fail "missing $config"
extra=$(design language && design verilog && design defines && design bench defines) || fail "cannot read design.json"
[ -z "$extra" ] || fail "design.json has language, verilog or defines, which this script does not pass to Verilator"
top=$(design top) && files=$(design files) && includes=$(design inc) \
  && bench_top=$(design bench top) && bench_files=$(design bench files) && bench_includes=$(design bench inc) \
  && data=$(design bench data) && timescale=$(design bench timescale) && period=$(design clocks 0 period_ns) \
  && plusargs=$(design bench plusargs) && platform=$(design platform) && macros=$(design macros) \
  && budget=$(design bench seconds) || fail "cannot read design.json"
for value in top files bench_top bench_files period plusargs platform; do
  [ -n "${!value}" ] || fail "design.json gives no $value"
done
timescale=${timescale:-1ns/1ps}

# Per-run time-out, the budget of all runs together
run_timeout=${RUN_TIMEOUT:-${budget:-120}}

# Copy of the design and bench
source=$outdir/src
rm -rf "$source" "$outdir/obj" "$outdir/logs"
mkdir -p "$source" "$outdir/logs"
sources=()
for file in $files $bench_files; do
  [ -f "$file" ] || fail "missing $file"
  mkdir -p "$source/$(dirname "$file")"
  cp "$file" "$source/$file"
  sources+=("$source/$file")
done
include_flags=("-I$source")
for folder in $includes $bench_includes; do
  [ -d "$folder" ] || fail "missing include folder $folder"
  mkdir -p "$source/$folder"
  cp -r "$folder/." "$source/$folder"
  include_flags+=("-I$source/$folder")
done
for folder in $(dirname -- $files $bench_files | sort -u); do
  include_flags+=("-I$source/$folder")
done
for folder in $data; do
  [ -d "$folder" ] || fail "missing data folder $folder"
done

# Lane count
top_file=$source/$(grep -m1 "/$top\.sv$" <<< "$files") || fail "no file $top.sv in design.json"
prefix='\bparameter\s+(int\s+)?DETECTOR_LANES\s*=\s*'
count=$(grep -o -E "$prefix[0-9]+" "$top_file" | wc -l)
[ "$count" -eq 1 ] || fail "DETECTOR_LANES default found $count times in $top.sv, expected once"
sed -i -E "s/($prefix)[0-9]+/\1$lanes/" "$top_file"
grep -q -E "$prefix$lanes\b" "$top_file" || fail "DETECTOR_LANES was not set to $lanes"

# Macro and cell models
# The kit's fakeram models OR a write into the old word. Sign-off corrects
# this, so the working copies write plainly, and lose their specify blocks.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/$platform/verilog
mkdir -p "$source/models"
models=()
for macro in $macros; do
  own=$(macro_models "$macro") || fail "cannot read $config"
  if [ -n "$own" ]; then
    for file in $own; do
      [ -f "$file" ] || fail "missing $file"
      cp "$file" "$source/models/$(basename "$file")"
      models+=("$source/models/$(basename "$file")")
    done
    continue
  fi
  [ -f "$kit/$macro.v" ] || fail "no model of $macro in $config or $kit"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$macro.v" > "$source/models/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$source/models/$macro.v" || fail "write of $kit/$macro.v not as expected"
  models+=("$source/models/$macro.v")
done

cells=$(grep -h -o -E "\b[A-Za-z0-9]+_ASAP7_75t_[RLS]\b" "${sources[@]}" | sort -u)
for cell in $cells; do
  [ "$cell" = ICGx1_ASAP7_75t_R ] || fail "no model for kit cell $cell"
done
cat > "$source/models/icg.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
models+=("$source/models/icg.sv")

# Build
start=${EPOCHREALTIME/[.,]/}
timeout 1800 "$verilator" --binary --timing -j 3 --timescale "$timescale" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$bench_top" --prefix Vbench -o bench --Mdir "$outdir/obj" "${include_flags[@]}" \
  "${models[@]}" "${sources[@]}" > "$outdir/logs/build.log" 2>&1 \
  || { grep -m5 -E "%Error|error:" "$outdir/logs/build.log"; fail "Verilator could not build the bench (see $outdir/logs/build.log)"; }
[ -x "$outdir/obj/bench" ] || fail "no bench executable in $outdir/obj"
echo "build at DETECTOR_LANES = $lanes with $("$verilator" --version): $(elapsed "$start") s"

# Runs
# Verilator's own notices ($finish, the run report) begin with "- " and are
# skipped when the last line of a run is taken.
total=0
failed=0
runs_start=${EPOCHREALTIME/[.,]/}
while read -r run; do
  [ -n "$run" ] || continue
  total=$((total + 1))
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$run")
  log=$outdir/logs/$name.log
  start=${EPOCHREALTIME/[.,]/}
  # shellcheck disable=SC2086
  timeout "$run_timeout" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$outdir/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(elapsed "$start")
  last=$(grep -v -E '^(- |\s*$)' "$log" | tail -n 1)
  problem=$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log")
  if [ $code -eq 124 ]; then
    problem="timed out after $run_timeout s"
  elif [ -z "$problem" ] && [ $code -ne 0 ]; then
    problem="exit code $code, last line: $last"
  elif [ -z "$problem" ] && [ "$last" != "BENCH PASS" ]; then
    problem="last line: ${last:-none}"
  fi
  if [ -n "$problem" ]; then
    failed=$((failed + 1))
    printf "%-46s FAIL %6s s\n    %s\n" "$name" "$seconds" "$problem"
  else
    printf "%-46s PASS %6s s\n" "$name" "$seconds"
  fi
done <<< "$plusargs"

# Summary
[ $total -gt 0 ] || fail "design.json gives no bench runs"
echo "DETECTOR_LANES = $lanes: $((total - failed)) of $total runs passed in $(elapsed "$runs_start") s, logs in $outdir/logs"
[ $failed -eq 0 ] || fail "$failed of $total runs failed"
echo "LANES PASS"
