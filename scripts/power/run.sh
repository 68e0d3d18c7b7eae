#!/bin/bash
# Tile power from each tile's own activity
set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/power
build=${POWER_BUILD:-$root/build/power}
threads=${POWER_THREADS:-4}
test_name=${POWER_TEST:-workload}
start=$(date +%s)

fail() {
  echo "TILE POWER FAIL $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Check the tools and inputs
for tool in verilator openroad python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "${POWER_DB:-}" "${POWER_SPEF:-}"; do
  [ -n "$file" ] || fail "POWER_DB and POWER_SPEF must name the routed tile and its parasitics"
  [ -f "$file" ] || fail "missing input $file"
done
[ -n "${POWER_LIBS:-}" ] || fail "no Liberty given in POWER_LIBS"
for file in $POWER_LIBS; do
  [ -f "$file" ] || fail "missing Liberty $file"
done
saif=${POWER_SAIF:-}
if [ -n "$saif" ]; then
  [ -f "$saif" ] || fail "missing activity $saif"
  mkdir -p "$build"
  echo "== tile power from each tile's own activity in $build, reusing $saif"
else
  rm -rf "$build"
  mkdir -p "$build"
  echo "== tile power from each tile's own activity in $build"
  saif=$build/activity.saif

  # Verilate the top bench with a SAIF dump of the array
  rtl=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
    "$root/designs/sic_top.json") || fail "cannot read designs/sic_top.json"
  echo "verilating sic_top_tb with $threads jobs"
  (cd "$root" && verilator --binary --timing --trace-saif -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module sic_top_tb -Mdir "$build/obj" \
    tests/tile/clock_gate_model.sv $rtl "$scripts/activity_dump.sv") > "$build/verilate.log" 2>&1 \
    || { tail -20 "$build/verilate.log"; fail "verilating the bench, log $build/verilate.log"; }
  echo "verilated after $(elapsed)"

  # Run the sustained workload
  echo "running +test=$test_name"
  (cd "$root" && "$build/obj/Vsic_top_tb" +test="$test_name" +saif="$saif") > "$build/bench.log" 2>&1
  grep -E "^FIGURE|^$test_name: [0-9]+ snapshots" "$build/bench.log"
  grep -q "^BENCH PASS" "$build/bench.log" || fail "bench run +test=$test_name, log $build/bench.log"
  [ -s "$saif" ] || fail "no activity written to $saif"
  echo "workload run after $(elapsed), $(du -m "$saif" | cut -f1) MB of SAIF"
fi

# Compute each tile's power in OpenROAD
rm -f "$build/tile_power.log" "$build/tile_power.tsv"
POWER_SAIF=$saif POWER_TABLE=$build/tile_power.tsv \
  openroad -threads "$threads" -no_splash -no_init -exit -log "$build/tile_power.log" "$scripts/tile_power.tcl" \
  | grep -E "^( *[0-9]+ |tile|mapped|clock|activity|sum|macro|TILE POWER)"
grep -q "^TILE POWER PASS" "$build/tile_power.log" \
  || { grep -q "^TILE POWER FAIL" "$build/tile_power.log" || echo "TILE POWER FAIL OpenROAD stopped, log $build/tile_power.log"; exit 1; }
echo "tile power done after $(elapsed), table $build/tile_power.tsv"
