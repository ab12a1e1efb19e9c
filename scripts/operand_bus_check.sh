#!/usr/bin/env bash
# Operand bus multicycle path check: the bench's runs with the operand bus assertions bound into
# every bank controller (tests/operand_bus_checker.sv)
#
# OPERAND_BUS_SWAP=ORIGINAL=COPY builds with COPY in place of the RTL file ORIGINAL, to show the
# check failing on a bad input.

set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${OPERAND_BUS_WORK:-build/own_checks/operand_bus}
SWAP=${OPERAND_BUS_SWAP:-}
CORES=${NUM_CORES:-4}

fail() {
  echo "operand_bus_check: $*"
  echo "OPERAND BUS CHECK FAIL"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in designs/sumcheck_array.json tests/operand_bus_checker.sv tests/icg_model.sv scripts/rtl_bench.sh; do
  [ -f "$file" ] || fail "missing $file"
done
source scripts/rtl_bench.sh
rm -rf "$WORK"
mkdir -p "$WORK"
rtl_bench_sram_model

# Sources, bench and runs from the design file
rtl_bench_sources "$SWAP"
bench=$(read_design "d['bench']['files']") || fail "cannot read the bench files"
top=$(read_design "[d['bench']['top']]") || fail "cannot read the bench top"
period=$(read_design "[str(d['clocks'][0]['period_ns'])]") || fail "cannot read the clock period"
mapfile -t runs < <(read_design "d['bench']['plusargs']")
[ ${#runs[@]} -gt 0 ] || fail "the design file lists no bench runs"

# Build with assertions on
echo "operand_bus_check: building $top with the operand bus assertions"
rtl_bench_build "$top" $rtl tests/operand_bus_checker.sv $bench

# Run each of the bench's runs
failed=0
total=0
results_total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$WORK/run.$name.log"
  timeout 300 "$WORK/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  beats=$(grep -o "took [0-9]* bus beats" "$log" | awk '{ sum += $2 } END { print sum + 0 }')
  misses=$(grep -cE "operand bus: .* (took a bus beat in the first cycle|gave a result before)" "$log")
  if [ $status -eq 0 ] && [ "$misses" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=fail
  fi
  results=$(grep -o "saw [0-9]* results" "$log" | awk '{ sum += $2 } END { print sum + 0 }')
  total=$((total + beats))
  results_total=$((results_total + results))
  echo "operand_bus_check: $run: $verdict, $beats bus beats taken, $results results given, $misses assertion failures, exit $status"
  grep -m 3 -E "operand bus: .* (took a bus beat in the first cycle|gave a result before)" "$log" | sed 's/^/  /'
  [ "$verdict" = pass ] || failed=$((failed + 1))
done

if [ $failed -ne 0 ]; then
  fail "$failed of ${#runs[@]} runs failed"
fi
[ $total -gt 0 ] || fail "no run took a bus beat, so the assertion was never evaluated"
[ $results_total -gt 0 ] || fail "no tile gave a result, so the result assertion was never evaluated"
echo "OPERAND BUS CHECK PASS: ${#runs[@]} runs"
