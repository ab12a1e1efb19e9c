#!/usr/bin/env bash
# Operand bus multicycle path proof
#
# OPERAND_BUS_PROOF_SWAP=ORIGINAL=COPY proves with COPY in place of the RTL file ORIGINAL, to show
# the proof failing on a bad input.

set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)

WORK=${OPERAND_BUS_PROOF_WORK:-build/formal/operand_bus}
SWAP=${OPERAND_BUS_PROOF_SWAP:-}
TIME_LIMIT=${OPERAND_BUS_PROOF_TIMEOUT:-1200}
SBY_FILE=formal/operand_bus.sby

fail() {
  echo "operand_bus_proof: $*"
  echo "OPERAND BUS PROOF FAIL"
  exit 1
}

for tool in sby yosys yosys-abc z3 timeout awk python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
yosys -q -p "help read_slang" >/dev/null 2>&1 || fail "this yosys has no read_slang"
for file in "$SBY_FILE" formal/operand_bus.f formal/operand_bus_harness.sv formal/kit_cells_blackbox.sv designs/sumcheck_array.json; do
  [ -f "$file" ] || fail "missing $file"
done

# The job reads every source of the design, so that it follows the design's file list
python3 - "$SBY_FILE" <<'PYTHON' || fail "the sources of $SBY_FILE differ from those of designs/sumcheck_array.json"
import json, sys
design = set(json.load(open("designs/sumcheck_array.json"))["files"])
job = {line.strip()[3:] for line in open(sys.argv[1]) if line.startswith("../")}
for name in sorted(design - job):
    print("operand_bus_proof: %s is a source of the design but not of the proof" % name)
for name in sorted(job - design):
    print("operand_bus_proof: %s is a source of the proof but not of the design" % name)
sys.exit(1 if design != job else 0)
PYTHON
case "$WORK" in /*) ;; *) WORK="$ROOT/$WORK" ;; esac
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"

# The job file, with its sources' paths made absolute (they are relative to formal/ in the
# repository) and the swapped file, if any, read in place of the original under the original's name
original=""
copy=""
if [ -n "$SWAP" ]; then
  original=${SWAP%%=*}
  copy=${SWAP#*=}
  [ -f "$copy" ] || fail "missing $copy"
  case "$copy" in /*) ;; *) copy="$ROOT/$copy" ;; esac
  grep -qx "\.\./$original" "$SBY_FILE" || fail "$original is not a source of $SBY_FILE"
  echo "operand_bus_proof: $original replaced by $copy"
fi
awk -v dir="$ROOT/formal" -v original="../$original" -v copy="$copy" -v name="${original##*/}" '
  /^\[/ { section = $0 }
  section == "[files]" && NF == 1 && $1 !~ /^\[/ {
    if (copy != "" && $1 == original) { $0 = name " " copy } else { $1 = dir "/" $1 }
  }
  { print }
' "$SBY_FILE" > "$WORK/operand_bus.sby" || fail "cannot write $WORK/operand_bus.sby"

# Run one task of the job; sets status to PASS, FAIL, TIMEOUT or the word that sby gave
run_task() {
  local task=$1 log="$WORK/$1.log" start=$SECONDS rc
  echo "operand_bus_proof: running task $task (time-out ${TIME_LIMIT} s), log $log"
  (cd "$WORK" && timeout "$TIME_LIMIT" sby -f operand_bus.sby "$task") > "$log" 2>&1
  rc=$?
  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    status=TIMEOUT
  else
    status=$(sed -n "s/.*\[operand_bus_$task\] DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p" "$log" | tail -1)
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

# The proof, unbounded
run_task prove
prove_status=$status
if [ "$prove_status" != PASS ]; then
  trace=$(ls "$WORK"/operand_bus_prove/engine_*/trace*.vcd 2>/dev/null | head -1)
  [ -n "$trace" ] && echo "operand_bus_proof: counterexample trace $trace"
  case "$prove_status" in
    FAIL) fail "the property fails: a tile can take a bus beat in the first cycle of a new bus_index" ;;
    TIMEOUT) fail "the proof did not finish within ${TIME_LIMIT} s" ;;
    *) fail "the proof was not decided: $prove_status" ;;
  esac
fi

# The same property by k-induction, with the strengthening invariants proven alongside it
run_task kind
[ "$status" = PASS ] || fail "k-induction did not prove the property and its invariants: $status"

# Non-vacuity: every bank controller's tile takes the last point beat of a load in some trace
run_task cover
[ "$status" = PASS ] || fail "the cover task did not reach every cover: $status, so the proof may be vacuous"
echo "operand_bus_proof: the bus_index property is proven for all time in all eight bank controllers, by PDR and by k-induction"

# The held words of the bus, by k-induction with the strengthening invariants
run_task words
if [ "$status" != PASS ]; then
  trace=$(ls "$WORK"/operand_bus_words/engine_*/trace*.vcd 2>/dev/null | head -1)
  [ -n "$trace" ] && echo "operand_bus_proof: counterexample trace $trace"
  fail "the held words were not proven steady in the cycle before every bus beat: $status"
fi

# Non-vacuity under the tiles' result assumption: every tile takes the configuration beat of an
# evaluation or fold in some trace
run_task words_cover
[ "$status" = PASS ] || fail "the words cover task did not reach every cover: $status, so the proof may be vacuous"
echo "operand_bus_proof: the held words are proven steady before every bus beat in all eight bank controllers, by k-induction, given the tiles' result protocol"
echo "OPERAND BUS PROOF PASS"
