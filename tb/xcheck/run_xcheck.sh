#!/usr/bin/env bash
set -euo pipefail

build=${XCHECK_BUILD:-build/bench/xcheck}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/xcheck.log"

# The bench comes first so that its timescale covers the design files. The
# kit's flip-flop model has a specify path that Icarus rejects, so the flow's
# plain flip-flop stands in for it.
iverilog -g2012 -gsupported-assertions -o "$build/xcheck.vvp" -s xcheck_tb tb/xcheck/xcheck_tb.sv "$@" \
  "$cells/dff.v" \
  -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "XCHECK FAIL: the design does not compile in Icarus"; exit 1; }

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
grep -E "XCHECK" "$build/xcheck.log" | head -12

# Assertions may fire on the unknown state before reset, but not after it.
late=$(awk '/^XCHECK START/ { on = 1 } on && /^(ERROR|FATAL)/' "$build/xcheck.log" | wc -l)
if [ "$late" -gt 0 ]; then
  echo "XCHECK FAIL: $late assertion errors after reset"
fi
if [ "$late" -gt 0 ] || grep -q "XCHECK FAIL" "$build/xcheck.log" || ! grep -q "^XCHECK PASS" "$build/xcheck.log"; then
  echo "xcheck failed; see $build/xcheck.log"
  exit 1
fi
