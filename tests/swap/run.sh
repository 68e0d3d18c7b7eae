#!/bin/sh
# Swap sequencer unit bench with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/swap/bench}
jobs=${JOBS:-2}
mkdir -p "$build"

# Build the bench
echo "verilating sic_swap_sequencer_tb in $build"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module sic_swap_sequencer_tb \
  -Mdir "$build/obj" "$root/tests/tile/clock_gate_model.sv" "$root/tb/fakeram_256x128.sv" \
  "$root/rtl/sic_pkg.sv" "$root/rtl/sic_swap_pkg.sv" "$root/rtl/sic_clock_gate.sv" "$root/rtl/sic_sram.sv" \
  "$root/rtl/sic_swap_sequencer.sv" "$root/tests/swap/sic_swap_sequencer_tb.sv" \
  > "$build/compile.log" 2>&1 || { tail -30 "$build/compile.log"; echo "SWAP BENCH FAIL build"; exit 1; }

# Run it
"$build/obj/Vsic_swap_sequencer_tb" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
