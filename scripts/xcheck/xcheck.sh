#!/usr/bin/env bash
# Four-state control check of the array RTL

set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
MODELS=$FLOW_HOME/platforms/asap7/verilog
BENCH=${XCHECK_BENCH:-tests/xcheck_tb.sv}
WORK=${XCHECK_WORK:-build/own_checks/xcheck}
LIMIT=${XCHECK_SECONDS:-60}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$BENCH" designs/sumcheck_array.json "$MODELS/fakeram_256x128.v" "$MODELS/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$WORK"

# Copy the SRAM model without its specify block, whose edge path Icarus cannot parse
echo "xcheck: SRAM model from $MODELS/fakeram_256x128.v"
sed '/^\s*specify/,/^\s*endspecify/d' "$MODELS/fakeram_256x128.v" > "$WORK/fakeram_256x128.v"

# Compile the RTL, the clock-gate cell and the bench
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/sumcheck_array.json'))['files']))") ||
  fail "cannot read designs/sumcheck_array.json"
echo "xcheck: compiling $BENCH"
iverilog -g2012 -o "$WORK/xcheck.vvp" -s xcheck_tb $rtl "$WORK/fakeram_256x128.v" \
  "$MODELS/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$BENCH" > "$WORK/compile.log" 2>&1
status=$?

# Icarus skips the cells' ifnone edge paths, which carry no function, and widens the
# sensitivity of processes with constant selects, which changes no result
known="sorry: (ifnone with an edge-sensitive path|constant selects in always_\\* processes) "
echo "xcheck: $(grep -cE "$known" "$WORK/compile.log") known Icarus limitations skipped"
if grep -vE "$known" "$WORK/compile.log" | grep -q .; then
  grep -vE "$known" "$WORK/compile.log" | head -20
  fail "unexpected compiler messages, see $WORK/compile.log"
fi
[ $status -eq 0 ] || fail "compilation failed, see $WORK/compile.log"

# Simulate
echo "xcheck: simulating, at most $LIMIT s"
timeout "$LIMIT" vvp -n "$WORK/xcheck.vvp" > "$WORK/sim.log" 2>&1
status=$?
cat "$WORK/sim.log"
[ $status -ne 124 ] || fail "time-out after $LIMIT s"
[ $status -eq 0 ] || fail "simulator exit code $status"
grep -q "BENCH FAIL" "$WORK/sim.log" && fail "a control output was unknown or the job went wrong"
grep -qx "BENCH PASS" "$WORK/sim.log" || fail "the bench ended without a verdict"
echo "XCHECK PASS"
