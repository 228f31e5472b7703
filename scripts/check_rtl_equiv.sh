#!/usr/bin/env bash
# Proves that one RTL module equals its version at an earlier commit, for a
# change that only restructures logic. With REVISED, the RTL of that commit
# is proven instead of the working tree's, for a restructure that later
# functional changes have built on. Both versions are elaborated with the
# same package and submodules, flattened, and matched register by register
# (equiv_make, equiv_simple, equiv_induct); every $equiv cell must be proven.
# The clock gate wrapper is read as a plain AND, the same on both sides,
# since its library cell has no RTL model here.
#
#   scripts/check_rtl_equiv.sh BASE_REVISION MODULE [FILE] [REVISED]
#
# Fails on a missing file, an elaboration error or any unproven cell.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

base=${1:?base revision}
module=${2:?module name}
file=${3:-rtl/$module.sv}
revised=${4:-}
work=${TMPDIR:-/tmp}/rtl_equiv.$$
trap 'rm -rf "$work"' EXIT
mkdir -p "$work"

# revised RTL from a commit
if [ -n "$revised" ]; then
  mkdir -p "$work/revised"
  git -C "$root" archive "$revised" rtl | tar -x -C "$work/revised"
  cd "$work/revised"
fi

git -C "$root" show "$base:$file" > "$work/gold.sv"
sed -i "s/^module $module\b/module ${module}_gold/" "$work/gold.sv"
grep -q "^module ${module}_gold" "$work/gold.sv" || { echo "EQUIV FAIL: no module $module in $base:$file"; exit 1; }
cat > "$work/clock_gate.sv" <<'SV'
module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  assign gclk = clk & (enable | test_enable);
endmodule
SV

# every RTL file except the module's own and the clock gate wrapper
sources=()
for f in rtl/*.sv; do
  [ "$f" = "$file" ] || [ "$f" = rtl/clock_gate.sv ] || sources+=("$f")
done

# the platform's black-box model of the noise map macro, for units that hold it
sources+=("$FLOW_HOME/platforms/asap7/verilog/fakeram7_128x64.sv")

cat > "$work/equiv.ys" <<YS
read_slang ${sources[*]} $work/clock_gate.sv $work/gold.sv $file --top ${module}_gold --top $module
proc; opt_clean; setattr -mod -unset top; flatten; opt -fast
async2sync; dffunmap
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
if ! yosys -q -l "$work/equiv.log" "$work/equiv.ys" > "$work/out.txt" 2>&1; then
  tail -5 "$work/out.txt"
  grep "Of those" "$work/equiv.log" | tail -1 || true
  echo "EQUIV FAIL: $module differs from $base:$file, or the proof did not run"
  exit 1
fi
summary=$(grep "Of those" "$work/equiv.log" | tail -1)
case "$summary" in
  *" 0 are unproven."*) ;;
  *) echo "EQUIV FAIL: unparsed result: $summary"; exit 1 ;;
esac
echo "$summary"
echo "EQUIV PASS: $module${revised:+ at $revised} equals $base:$file"
