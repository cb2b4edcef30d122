#!/usr/bin/env bash
# Four-state Icarus run of the RTL top: control outputs known after reset
# Usage: scripts/xcheck.sh [PATCH], the patch applied to a copy of rtl/
set -u -o pipefail

patch_file=${1:-}
out=build/checks/xcheck${patch_file:+_bad}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json has no file list"
[ -n "$files" ] || fail "design.json has no file list"
[ -f "$cell_models" ] || fail "no ASAP7 model at $cell_models"

# Patched RTL goes to a copy, so rtl/ is never touched.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  mkdir -p "$out/rtl"
  cp -r rtl/. "$out/rtl/"
  patch -s -p1 -d "$out" < "$patch_file" || fail "$patch_file does not apply"
  files=$(for file in $files; do echo "$out/$file"; done)
fi

# The kit's ICG model runs in Icarus, its specify blocks ignored.
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck_tb.sv $files tb/models/*.v "$cell_models" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "Icarus did not compile the RTL"; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep "^XCHECK" "$out/run.log" | head -12
[ $status -eq 0 ] || fail "simulation ended with status $status ($out/run.log)"

# RTL assertions are guarded by the reset, so any error message counts.
errors=$(grep -c "^ERROR" "$out/run.log")
grep -q "^XCHECK RESULT PASS$" "$out/run.log" || fail "control outputs X or Z after reset ($out/run.log)"
[ "$errors" -eq 0 ] || fail "$errors RTL assertion errors ($out/run.log)"
echo "PASS xcheck: $(grep "^XCHECK checked" "$out/run.log" | sed 's/^XCHECK //'), no control output X or Z"
