#!/usr/bin/env bash
# Own checks on bad inputs

set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
BAD=build/own_checks/bad
mkdir -p "$BAD"
failures=0

# Run a check that must fail and print the expected words
expect_failure() {
  local name=$1 words=$2
  shift 2
  echo "scripts_fail: $name"
  "$@" > "$BAD/$name.log" 2>&1
  local status=$?
  grep -E "$words|FAIL" "$BAD/$name.log" | sed 's/^/  /' | head -8
  if [ $status -eq 0 ]; then
    echo "scripts_fail: $name passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -qE "$words" "$BAD/$name.log"; then
    echo "scripts_fail: $name failed without '$words', see $BAD/$name.log"
    failures=$((failures + 1))
  fi
}

# SRAM Liberty that has no power left to strip
python3 scripts/strip_liberty_power.py --output "$BAD/fakeram_no_power.lib" > /dev/null 2>&1 ||
  echo "scripts_fail: the clean Liberty could not be written"
expect_failure strip_liberty_power "no power group was found" \
  python3 scripts/strip_liberty_power.py --input "$BAD/fakeram_no_power.lib" --output "$BAD/fakeram_again.lib"

# Bench whose core reset is never asserted
sed 's/^\(\s*reg\s*rst_n\) = 0;/\1 = 1;/' tests/xcheck_tb.sv > "$BAD/xcheck_no_reset_tb.sv"
expect_failure xcheck "unknown control at" \
  env XCHECK_BENCH="$BAD/xcheck_no_reset_tb.sv" XCHECK_WORK="$BAD/xcheck" scripts/xcheck/xcheck.sh

# Bank controller that offers a bus beat without waiting for bus_index, so that a tile takes the
# beat in the first cycle of a new bus_index
sed 's/opnd_in_valid <= need_bus_next ? (beats_taken_next\[1:0\] == bus_index) :/opnd_in_valid <= need_bus_next ? 1'"'"'b1 :/' \
  rtl/top/bank_controller.sv > "$BAD/bank_controller_early_valid.sv"
if cmp -s rtl/top/bank_controller.sv "$BAD/bank_controller_early_valid.sv"; then
  echo "scripts_fail: the bank controller's valid register was not found to change"
  failures=$((failures + 1))
fi
expect_failure operand_bus "took a bus beat in the first cycle of bus_index" \
  env OPERAND_BUS_SWAP="rtl/top/bank_controller.sv=$BAD/bank_controller_early_valid.sv" \
  OPERAND_BUS_WORK="$BAD/operand_bus" scripts/operand_bus_check.sh
expect_failure power_windows "prints no FIGURE idle_window_start_ns" \
  env POWER_WINDOWS="fold idle" POWER_WINDOWS_WORK="$BAD/power_windows" scripts/power_windows.sh
expect_failure operand_bus_proof "failed assertion .*beat_after_steady_index" \
  env OPERAND_BUS_PROOF_SWAP="rtl/top/bank_controller.sv=$BAD/bank_controller_early_valid.sv" \
  OPERAND_BUS_PROOF_WORK="$BAD/operand_bus_proof" scripts/operand_bus_proof.sh

# Command crossing that copies a new command whenever one is requested, even while the array runs
# the last one, so that the held words of the bus can change during a command
sed 's/if (core_state == IDLE \&\& request_seen \&\& !array_busy) begin/if (request_seen) begin/' \
  rtl/top/command_crossing.sv > "$BAD/command_crossing_copy_while_busy.sv"
if cmp -s rtl/top/command_crossing.sv "$BAD/command_crossing_copy_while_busy.sv"; then
  echo "scripts_fail: the command crossing's copy was not found to change"
  failures=$((failures + 1))
fi
expect_failure operand_bus_proof_words "Assert failed in sumcheck_array: .*_steady" \
  env OPERAND_BUS_PROOF_SWAP="rtl/top/command_crossing.sv=$BAD/command_crossing_copy_while_busy.sv" \
  OPERAND_BUS_PROOF_WORK="$BAD/operand_bus_proof_words" scripts/operand_bus_proof.sh

# Command crossing that starts a command two clk cycles after its copy instead of three, so that
# every command starts one clk edge early
sed 's/launch\[0\] <= 1'"'"'b1;/launch[1] <= 1'"'"'b1;/' \
  rtl/top/command_crossing.sv > "$BAD/command_crossing_early_start.sv"
if cmp -s rtl/top/command_crossing.sv "$BAD/command_crossing_early_start.sv"; then
  echo "scripts_fail: the command crossing's launch was not found to change"
  failures=$((failures + 1))
fi
expect_failure command_latency "s_axis_tready was first high at clk edge 8 after the end of the COMMAND write's wait state, not 9" \
  env COMMAND_LATENCY_SWAP="rtl/top/command_crossing.sv=$BAD/command_crossing_early_start.sv" \
  COMMAND_LATENCY_WORK="$BAD/command_latency" scripts/command_latency.sh

# Array control that steps the round as a fold starts rather than as it ends, so that the
# configuration beat's round changes in the cycle before the tiles take it
perl -0pe 's/(LAUNCH: begin\n\s*state <= RUN;)/$1\n          if (op_fold) begin\n            round <= round + 4'"'"'d1;\n          end/' \
  rtl/top/array_control.sv > "$BAD/array_control_early_round.sv"
if cmp -s rtl/top/array_control.sv "$BAD/array_control_early_round.sv"; then
  echo "scripts_fail: the array control's launch state was not found to change"
  failures=$((failures + 1))
fi
expect_failure operand_bus_words "took a bus beat in the first cycle of a new held word" \
  env OPERAND_BUS_SWAP="rtl/top/array_control.sv=$BAD/array_control_early_round.sv" \
  OPERAND_BUS_WORK="$BAD/operand_bus_words" scripts/operand_bus_check.sh

# Tile that repeats its round sums without end, so that it gives results into the next command
perl -0pe 's/(SUM_HIGH: begin\n\s*if \(result_ready\) begin\n\s*state <= )IDLE;/${1}SUM_LOW;/' \
  rtl/tile/round_sequencer.sv > "$BAD/round_sequencer_endless_sums.sv"
if cmp -s rtl/tile/round_sequencer.sv "$BAD/round_sequencer_endless_sums.sv"; then
  echo "scripts_fail: the round sequencer's last sum state was not found to change"
  failures=$((failures + 1))
fi
expect_failure operand_bus_results "gave a result before the configuration beat" \
  env OPERAND_BUS_SWAP="rtl/tile/round_sequencer.sv=$BAD/round_sequencer_endless_sums.sv" \
  OPERAND_BUS_WORK="$BAD/operand_bus_results" scripts/operand_bus_check.sh

# Tile whose result buffer is never reset, so that it can come out of reset showing a result before
# it has taken any configuration beat
perl -0pe 's/(u_out_buffer \(\n\s*\.clk\s*\(clk\),\n\s*\.reset_n\s*)\(reset_n\)/$1(1'"'"'b1)/' \
  rtl/tile/operand_stage.sv > "$BAD/operand_stage_result_unreset.sv"
if cmp -s rtl/tile/operand_stage.sv "$BAD/operand_stage_result_unreset.sv"; then
  echo "scripts_fail: the operand stage's result buffer reset was not found to change"
  failures=$((failures + 1))
fi
expect_failure operand_bus_proof_tile "failed assertion .*result_when_owed" \
  env OPERAND_BUS_PROOF_SWAP="rtl/tile/operand_stage.sv=$BAD/operand_stage_result_unreset.sv" \
  OPERAND_BUS_PROOF_WORK="$BAD/operand_bus_proof_tile" scripts/operand_bus_proof.sh

# Timing summary on a report cut short, copied from the last make timing-reports
for file in build/timing_reports/*/*/*/{session.log,setup.rpt,hold.rpt,slack.rpt}; do
  copy="$BAD/timing_reports/${file#build/timing_reports/}"
  mkdir -p "$(dirname "$copy")" && cp "$file" "$copy"
done
head -n 30 build/timing_reports/tile/func/SS/setup.rpt > "$BAD/timing_reports/tile/func/SS/setup.rpt"
expect_failure timing_summary "path 1 is cut short or unparsed" \
  python3 scripts/timing_summary.py --reports "$BAD/timing_reports" --out "$BAD/timing_summary.rst"

# Top's hand-off Liberty without the SRAM view
expect_failure views "Missing or empty input /dev/null" \
  make --no-print-directory HANDOFF="$PWD/$BAD/views" HANDOFF_SRAM_LIB=/dev/null \
  "$PWD/$BAD/views/sumcheck_array/sumcheck_array_fast.lib"

# Routed array without the top's parasitics
expect_failure flat_timing_parasitics "flat_timing: [1-9][0-9]* drivers without full parasitics" \
  env FLAT_TOP_SPEF=tests/cases/flat_timing_empty.spef FLAT_CORNER=FF \
  FLAT_WORK="$BAD/flat_timing_parasitics" sta -no_init -exit -threads 2 scripts/flat_timing.tcl

# Array netlist linked against a tile of another scan width
expect_failure flat_timing "port connections differ in width" \
  env FLAT_TILE_NETLIST=tests/cases/flat_tile_stub.v FLAT_TOP_NETLIST=tests/cases/flat_top_stub.v \
  FLAT_TILE_SPEF=tests/cases/flat_timing_empty.spef FLAT_TOP_SPEF=tests/cases/flat_timing_empty.spef \
  FLAT_WORK="$BAD/flat_timing" sta -no_init -exit scripts/flat_timing.tcl

# Top drop of 2.3% at one tile
expect_failure ir_instances "missing .*none.tsv" \
  python3 scripts/ir_instances.py --tile-power "$BAD/none.tsv" --out "$BAD/ir_instances"

# Tile database with every cell swapped to SLVT
placed=build/sumcheck_tile/results/asap7/sumcheck_tile/base/3_place.odb
if [ -f "$placed" ]; then
  cat > "$BAD/all_slvt.tcl" <<EOF
read_db $placed
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)\$} \$name _ASAP7_75t_SL name]} {
    set master [[ord::get_db] findMaster \$name]
    if {\$master ne "NULL"} { \$inst swapMaster \$master }
  }
}
write_db $BAD/tile_all_slvt.odb
EOF
  openroad -no_init -no_splash -exit -threads 4 "$BAD/all_slvt.tcl" > "$BAD/all_slvt.log" 2>&1
  expect_failure check_targets "FAIL: tile SLVT share" \
    python3 scripts/check_targets.py --tile-odb "$BAD/tile_all_slvt.odb" --top-odb "$BAD/missing.odb" --work "$BAD/targets"
else
  echo "scripts_fail: missing $placed for the SLVT case"
  failures=$((failures + 1))
fi

# Chain with a flop whose clock is tied off
expect_failure scan_shift_sim "chain +1: .* never seen" \
  python3 scripts/scan_shift_sim.py --levels sumcheck_tile --tile-netlist tests/cases/scan_stuck_clock.v --work "$BAD/scan"

# SPEF subset for the closing ECO asked for a net that the SPEF does not hold
printf '*SPEF "ieee 1481-1999"\n*NAME_MAP\n*1 net_a\n\n*D_NET *1 0.001\n*CONN\n*END\n' > "$BAD/small.spef"
printf 'net_a\nnet_b\n' > "$BAD/spef_nets.txt"
expect_failure spef_subset "1 listed nets have no section" \
  python3 flow/common/spef_subset.py "$BAD/small.spef" "$BAD/spef_nets.txt" "$BAD/subset.spef"

# Wire RC correlation on a level without its databases
expect_failure wire_rc "missing or empty database .*missing_grt.odb" \
  make --no-print-directory wire-rc WIRE_RC_GRT_ODB="$PWD/$BAD/missing_grt.odb" \
  WIRE_RC_ROUTED_ODB="$PWD/$BAD/missing_final.odb" WIRE_RC_WORK="$PWD/$BAD/wire_rc"

# Wire RC fit whose estimate and extraction share no net
mkdir -p "$BAD/wire_rc_fit"
printf '*SPEF "ieee 1481-1999"\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n\n*D_NET net_a 1.0\n*CAP\n1 net_a:1 1.0\n*RES\n1 net_a:1 net_a:2 0.1\n*END\n' \
  > "$BAD/wire_rc_fit/placement_slow.spef"
cp "$BAD/wire_rc_fit/placement_slow.spef" "$BAD/wire_rc_fit/global_routing_slow.spef"
cp "$BAD/wire_rc_fit/placement_slow.spef" "$BAD/wire_rc_fit/extraction.spef"
echo "$PWD/$BAD/wire_rc_fit/extraction.spef" > "$BAD/wire_rc_fit/extraction_source.txt"
printf 'layer\tohm\nV1\t17.2\n' > "$BAD/wire_rc_fit/cut_resistance.tsv"
printf 'net\ttype\tsignature\tplacement_delay\tglobal_route_delay\tM2\tV1\nnet_a\tsignal\tu1/Y\t5\t5\t10\t2\n' \
  > "$BAD/wire_rc_fit/estimate.tsv"
printf 'net\ttype\tsignature\textraction_delay\tM2\tV1\nnet_b\tsignal\tu2/Y\t5\t10\t2\n' \
  > "$BAD/wire_rc_fit/extraction.tsv"
expect_failure wire_rc_fit "no nets matched" \
  python3 scripts/wire_rc_fit.py --work "$BAD/wire_rc_fit" --settings "$FLOW_HOME/platforms/asap7/setRC.tcl"

# Slack after extraction without the final SPEF
mkdir -p "$BAD/grt_slack"
printf 'endpoint\tslack_ps\n' > "$BAD/grt_slack/global_route.tsv"
expect_failure grt_slack "missing or empty SPEF .*missing.spef" \
  env GRT_SLACK_STAGE=final GRT_SLACK_ODB="$PWD/$BAD/grt_slack/global_route.tsv" \
  GRT_SLACK_SDC="$PWD/constraints/sumcheck_tile_func.sdc" GRT_SLACK_SPEF="$PWD/$BAD/missing.spef" \
  GRT_SLACK_WORK="$PWD/$BAD/grt_slack" \
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/sumcheck_tile/config.mk" \
  WORK_HOME="$PWD/$BAD/grt_slack/flow" NUM_CORES=1 run RUN_SCRIPT="$PWD/scripts/grt_slack_correlation.tcl" \
  RUN_LOG_NAME_STEM=grt_slack_final

if [ $failures -ne 0 ]; then
  echo "BAD INPUT TEST FAIL: $failures checks did not fail as expected"
  exit 1
fi
echo "BAD INPUT TEST PASS: every check failed on its bad input"
