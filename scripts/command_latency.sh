#!/usr/bin/env bash
# Command latency check: tests/command_latency_tb.sv on the array's RTL, which writes LOAD and
# UNLOAD at many phases of hclk against clk and checks the clk edge at which each one's stream
# port rises (Interface, Command crossing)
#
# COMMAND_LATENCY_SWAP=ORIGINAL=COPY builds with COPY in place of the RTL file ORIGINAL, to show
# the check failing on a bad input.

set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${COMMAND_LATENCY_WORK:-build/own_checks/command_latency}
SWAP=${COMMAND_LATENCY_SWAP:-}
CORES=${NUM_CORES:-4}
BENCH_FILES="tb/sumcheck_tb_pkg.sv tb/ahb_manager.sv tests/command_latency_tb.sv"

fail() {
  echo "command_latency: $*"
  echo "COMMAND LATENCY FAIL"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in designs/sumcheck_array.json tests/icg_model.sv scripts/rtl_bench.sh $BENCH_FILES; do
  [ -f "$file" ] || fail "missing $file"
done
source scripts/rtl_bench.sh
rm -rf "$WORK"
mkdir -p "$WORK"
rtl_bench_sram_model

rtl_bench_sources "$SWAP"
period=$(read_design "[str(d['clocks'][0]['period_ns'])]") || fail "cannot read the clock period"

echo "command_latency: building command_latency_tb"
rtl_bench_build command_latency_tb $rtl $BENCH_FILES

log="$WORK/run.log"
timeout 120 "$WORK/obj/bench" +commands=24 "+period_ns=$period" > "$log" 2>&1
status=$?
grep -E "ERROR|^command latency:" "$log" | head -6 | sed 's/^/  /'
checked=$(grep -cE "(s_axis_tready|m_axis_tvalid) was first high at clk edge [0-9]+;" "$log")
if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
  fail "the bench failed (exit $status), see $log"
fi
[ "$checked" -eq 48 ] || fail "$checked of 48 commands were checked, see $log"
echo "COMMAND LATENCY PASS: $checked commands"
