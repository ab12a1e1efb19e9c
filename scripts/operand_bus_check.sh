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
SRAM_MODEL=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v

fail() {
  echo "operand_bus_check: $*"
  echo "OPERAND BUS CHECK FAIL"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in designs/sumcheck_array.json tests/operand_bus_checker.sv tests/icg_model.sv "$SRAM_MODEL"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$WORK"
mkdir -p "$WORK"

# SRAM model: the kit's, whose write ORs the new word into the old one, with a plain write
sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$SRAM_MODEL" > "$WORK/fakeram_256x128.v"
grep -q "mem\[addr_in\] <= wd_in;" "$WORK/fakeram_256x128.v" || fail "the SRAM model's write was not found in $SRAM_MODEL"

# Sources, bench and runs from the design file
read_design() {
  python3 -c "import json, sys; d = json.load(open('designs/sumcheck_array.json')); print('\n'.join($1))"
}
rtl=$(read_design "d['files']") || fail "cannot read designs/sumcheck_array.json"
bench=$(read_design "d['bench']['files']") || fail "cannot read the bench files"
top=$(read_design "[d['bench']['top']]") || fail "cannot read the bench top"
period=$(read_design "[str(d['clocks'][0]['period_ns'])]") || fail "cannot read the clock period"
mapfile -t runs < <(read_design "d['bench']['plusargs']")
[ ${#runs[@]} -gt 0 ] || fail "the design file lists no bench runs"
if [ -n "$SWAP" ]; then
  original=${SWAP%%=*}
  copy=${SWAP#*=}
  echo "$rtl" | grep -qx "$original" || fail "$original is not a source of the design"
  rtl=$(echo "$rtl" | sed "s|^$original\$|$copy|")
  echo "operand_bus_check: $original replaced by $copy"
fi

# Build with assertions on
echo "operand_bus_check: building $top with the operand bus assertions"
timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$CORES" --top-module "$top" \
  --Mdir "$WORK/obj" -o bench -Itb -Irtl/common -Irtl/lib -Irtl/tile -Irtl/top \
  "$WORK/fakeram_256x128.v" tests/icg_model.sv $rtl tests/operand_bus_checker.sv $bench \
  > "$WORK/build.log" 2>&1 || fail "the build failed, see $WORK/build.log"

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
