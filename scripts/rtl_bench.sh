# Shared steps of the checks that build a bench of the array's RTL with Verilator, sourced by
# scripts/operand_bus_check.sh and scripts/command_latency.sh. The caller defines fail, and sets
# FLOW_HOME, WORK and CORES.

# Write the SRAM model to $WORK: the kit's, whose write ORs the new word into the old one, with a
# plain write and without its specify block
rtl_bench_sram_model() {
  local model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
  [ -f "$model" ] || fail "missing $model"
  sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$model" > "$WORK/fakeram_256x128.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$WORK/fakeram_256x128.v" || fail "the SRAM model's write was not found in $model"
}

# Print an entry of the design file, a Python expression over its dictionary d
read_design() {
  python3 -c "import json, sys; d = json.load(open('designs/sumcheck_array.json')); print('\n'.join($1))"
}

# Set rtl to the design's RTL sources, a line each, with COPY in place of ORIGINAL when $1 is
# ORIGINAL=COPY
rtl_bench_sources() {
  local swap=$1 original copy
  rtl=$(read_design "d['files']") || fail "cannot read designs/sumcheck_array.json"
  if [ -n "$swap" ]; then
    original=${swap%%=*}
    copy=${swap#*=}
    echo "$rtl" | grep -qx "$original" || fail "$original is not a source of the design"
    rtl=$(echo "$rtl" | sed "s|^$original\$|$copy|")
    echo "$original replaced by $copy"
  fi
}

# Build the bench TOP from the SRAM model, the clock gate model and the files after it, with
# assertions on, into $WORK/obj/bench
rtl_bench_build() {
  local top=$1
  shift
  timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$CORES" --top-module "$top" \
    --Mdir "$WORK/obj" -o bench -Itb -Irtl/common -Irtl/lib -Irtl/tile -Irtl/top \
    "$WORK/fakeram_256x128.v" tests/icg_model.sv "$@" > "$WORK/build.log" 2>&1 ||
    fail "the build failed, see $WORK/build.log"
}
