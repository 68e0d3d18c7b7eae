#!/bin/bash
# Build and run the top smoke bench with stand-in tiles and sequencer
set -e
cd "$(dirname "$0")/../.."
BUILD=build/top/smoke
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TILE=${TILE:-tests/top/stub_tile.sv}
PLUSARGS=""
# TILE=real builds the tiles from their RTL; values are then the array's own
if [ "$TILE" = real ]; then
  TILE=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/sic_tile.json"))["files"] if not f.endswith(("sic_pkg.sv", "sic_clock_gate.sv"))))')
  PLUSARGS="+structure_only"
fi
SEQUENCER=${SEQUENCER:-tests/top/stub_swap_sequencer.sv}
RTL="${PKG:-rtl/sic_pkg.sv} rtl/sic_clock_gate.sv rtl/sic_reset_sync.sv rtl/sic_sram.sv
     rtl/sic_stream_collector.sv rtl/sic_snapshot_pairing.sv rtl/sic_chain_feeder.sv
     rtl/sic_snapshot_queue.sv rtl/sic_residual_unit.sv rtl/sic_residual_buffer.sv
     rtl/sic_registers.sv rtl/sic_event_counter.sv rtl/sic_array_reset.sv rtl/sic_top.sv"
mkdir -p $BUILD
echo "building with $TILE and $SEQUENCER"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir $BUILD --top-module sic_top_smoke_tb -o smoke \
  $RTL ${EXTRA_RTL:-} $TILE $SEQUENCER tb/fakeram_256x128.sv $CELLS tests/top/sic_top_smoke_tb.sv > $BUILD/build.log 2>&1 \
  || { tail -30 $BUILD/build.log; exit 1; }
echo "running"
$BUILD/smoke $PLUSARGS | tee $BUILD/run.log
grep -q "^BENCH PASS" $BUILD/run.log
