#!/bin/sh
# Tile unit bench: vectors from the reference model, Verilator run per tile and seed
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tile/unit}
jobs=${JOBS:-2}
runs=${RUNS:-"0:1 0:2 1:3 3:4 7:5 14:6 15:7"}
snapshots=${SNAPSHOTS:-40}
mkdir -p "$build"

simulator=${SIMULATOR:-verilator}

# Build the bench
files=$(sed "s|^|$root/|" "$root/tests/tile/tile_files.txt")
if [ "$simulator" = icarus ]; then
  echo "compiling tile_unit_tb with Icarus in $build"
  iverilog -g2012 -s tile_unit_tb -o "$build/tile_unit_tb.vvp" "$root/tests/tile/clock_gate_model.sv" $files \
    "$root/tests/tile/tile_unit_tb.sv" > "$build/compile.log" 2>&1 \
    || { tail -20 "$build/compile.log"; echo "TILE UNIT FAIL build"; exit 1; }
  run_bench() { vvp -n "$build/tile_unit_tb.vvp" "$@"; }
else
  echo "verilating tile_unit_tb in $build"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tile_unit_tb \
    -Mdir "$build/obj" "$root/tests/tile/clock_gate_model.sv" $files "$root/tests/tile/tile_unit_tb.sv" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "TILE UNIT FAIL build"; exit 1; }
  run_bench() { "$build/obj/Vtile_unit_tb" "$@"; }
fi

# Run each tile and seed
failed=0
for run in $runs; do
  tile=${run%:*}
  seed=${run#*:}
  prefix="$build/tile${tile}_seed${seed}"
  python3 "$root/tests/tile/tile_vectors.py" --tile "$tile" --seed "$seed" --snapshots "$snapshots" --out "$prefix"
  run_bench +vectors="$prefix" > "$prefix.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$prefix.log" | tail -1)
  echo "tile $tile seed $seed: $(grep 'compared' "$prefix.log" || echo 'no comparison') -> $result"
  [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "TILE UNIT PASS"
else
  echo "TILE UNIT FAIL $failed runs"
  exit 1
fi
