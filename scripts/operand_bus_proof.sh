#!/usr/bin/env bash
# Operand bus multicycle path proof
#
# OPERAND_BUS_PROOF_SWAP=ORIGINAL=COPY proves with COPY in place of the RTL file ORIGINAL, in every
# job that reads ORIGINAL, to show the proof failing on a bad input.

set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)

WORK=${OPERAND_BUS_PROOF_WORK:-build/formal/operand_bus}
SWAP=${OPERAND_BUS_PROOF_SWAP:-}
TIME_LIMIT=${OPERAND_BUS_PROOF_TIMEOUT:-1200}
SBY_FILE=formal/operand_bus.sby
TILE_SBY_FILE=formal/operand_link.sby

fail() {
  echo "operand_bus_proof: $*"
  echo "OPERAND BUS PROOF FAIL"
  exit 1
}

for tool in sby yosys yosys-abc z3 timeout awk python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
yosys -q -p "help read_slang" >/dev/null 2>&1 || fail "this yosys has no read_slang"
for file in "$SBY_FILE" formal/operand_bus.f formal/operand_bus_harness.sv formal/kit_cells_blackbox.sv \
  formal/operand_link_monitor.sv "$TILE_SBY_FILE" formal/operand_link.f formal/operand_link_tile.sv \
  formal/operand_link_clock.v tests/icg_model.sv designs/sumcheck_array.json designs/sumcheck_tile.json; do
  [ -f "$file" ] || fail "missing $file"
done

# Check that a job reads every source of its design, so that it follows the design's file list.
# The tile job reads the clock gate model besides.
check_sources() {
  python3 - "$1" "$2" "${3:-}" <<'PYTHON' || fail "the sources of $1 differ from those of $2"
import json, sys
design = set(json.load(open(sys.argv[2]))["files"])
job = {line.strip()[3:] for line in open(sys.argv[1]) if line.startswith("../")} - {sys.argv[3]}
for name in sorted(design - job):
    print("operand_bus_proof: %s is a source of %s but not of %s" % (name, sys.argv[2], sys.argv[1]))
for name in sorted(job - design):
    print("operand_bus_proof: %s is a source of %s but not of %s" % (name, sys.argv[1], sys.argv[2]))
sys.exit(1 if design != job else 0)
PYTHON
}

check_sources "$SBY_FILE" designs/sumcheck_array.json
check_sources "$TILE_SBY_FILE" designs/sumcheck_tile.json tests/icg_model.sv
case "$WORK" in /*) ;; *) WORK="$ROOT/$WORK" ;; esac
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"

# Write the job files, with their sources' paths made absolute (they are relative to formal/ in
# the repository) and the swapped file, if any, read in place of the original under its own name
original=""
copy=""
if [ -n "$SWAP" ]; then
  original=${SWAP%%=*}
  copy=${SWAP#*=}
  [ -f "$copy" ] || fail "missing $copy"
  case "$copy" in /*) ;; *) copy="$ROOT/$copy" ;; esac
  grep -qx "\.\./$original" "$SBY_FILE" "$TILE_SBY_FILE" || fail "$original is not a source of $SBY_FILE or $TILE_SBY_FILE"
  echo "operand_bus_proof: $original replaced by $copy"
fi

for job_file in "$SBY_FILE" "$TILE_SBY_FILE"; do
  awk -v dir="$ROOT/formal" -v original="../$original" -v copy="$copy" -v name="${original##*/}" '
    /^\[/ { section = $0 }
    section == "[files]" && NF == 1 && $1 !~ /^\[/ {
      if (copy != "" && $1 == original) { $0 = name " " copy } else { $1 = dir "/" $1 }
    }
    { print }
  ' "$job_file" > "$WORK/${job_file##*/}" || fail "cannot write $WORK/${job_file##*/}"
done

# Run one task of a job; sets status to PASS, FAIL, TIMEOUT or the word that sby gave
run_task() {
  local job=$1 task=$2 log="$WORK/$2.log" start=$SECONDS rc
  echo "operand_bus_proof: running task $task of $job (time-out ${TIME_LIMIT} s), log $log"
  (cd "$WORK" && timeout "$TIME_LIMIT" sby -f "$job.sby" "$task") > "$log" 2>&1
  rc=$?
  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    status=TIMEOUT
  else
    status=$(sed -n "s/.*\[${job}_$task\] DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p" "$log" | tail -1)
    [ -n "$status" ] || status="ERROR (sby exit $rc)"
    # sby exits 0 only on a pass
    if [ "$status" = PASS ] && [ $rc -ne 0 ]; then
      status="ERROR (sby exit $rc)"
    fi
  fi
  echo "operand_bus_proof: task $task: $status in $((SECONDS - start)) s"
  grep -E "summary: engine_[0-9]+ .* returned|Assert failed|Assumptions are unsatisfiable|summary: +(counterexample|failed assertion|reached cover|unreached cover|cover trace)|ERROR" "$log" \
    | sed 's/^SBY [0-9:]* //' | head -20 | sed 's/^/  /'
}

# Print the first counterexample trace of a task
show_trace() {
  local trace
  trace=$(ls "$WORK"/$1/engine_*/trace*.vcd 2>/dev/null | head -1)
  [ -n "$trace" ] && echo "operand_bus_proof: counterexample trace $trace"
}

# The tile's side of the operand link, by k-induction with its strengthening invariants
run_task operand_link tile
if [ "$status" != PASS ]; then
  show_trace operand_link_tile
  fail "the tile was not proven to give only the results that its configuration beats ask for: $status"
fi

# Non-vacuity: a tile ends an evaluation and a fold with the last result asked for
run_task operand_link tile_cover
[ "$status" = PASS ] || fail "the tile cover task did not reach every cover: $status, so the tile proof may be vacuous"
echo "operand_bus_proof: the tile gives only the results that its configuration beats ask for, proven by k-induction"

# The proof, unbounded
run_task operand_bus prove
prove_status=$status
if [ "$prove_status" != PASS ]; then
  show_trace operand_bus_prove
  case "$prove_status" in
    FAIL) fail "the property fails: a tile can take a bus beat in the first cycle of a new bus_index" ;;
    TIMEOUT) fail "the proof did not finish within ${TIME_LIMIT} s" ;;
    *) fail "the proof was not decided: $prove_status" ;;
  esac
fi

# The same property by k-induction, with the strengthening invariants proven alongside it
run_task operand_bus kind
[ "$status" = PASS ] || fail "k-induction did not prove the property and its invariants: $status"

# Non-vacuity: every bank controller's tile takes the last point beat of a load in some trace
run_task operand_bus cover
[ "$status" = PASS ] || fail "the cover task did not reach every cover: $status, so the proof may be vacuous"
echo "operand_bus_proof: the bus_index property is proven for all time in all eight bank controllers, by PDR and by k-induction"

# The held words of the bus, by k-induction with the strengthening invariants
run_task operand_bus words
if [ "$status" != PASS ]; then
  show_trace operand_bus_words
  fail "the held words were not proven steady in the cycle before every bus beat: $status"
fi

# Non-vacuity under the tiles' proven guarantee: every tile takes the configuration beat of an
# evaluation or fold in some trace
run_task operand_bus words_cover
[ "$status" = PASS ] || fail "the words cover task did not reach every cover: $status, so the proof may be vacuous"
echo "operand_bus_proof: the held words are proven steady before every bus beat in all eight bank controllers, by k-induction, with the tiles' result protocol proven on the tile"
echo "OPERAND BUS PROOF PASS"
