#!/bin/bash
# Scan shift simulation of one level
set -u

level=${1:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/scan
build=${SCAN_BUILD:-$root/build/scan}/$level
threads=${SCAN_THREADS:-3}
seconds=${SCAN_SECONDS:-900}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$(date +%s)

fail() {
  echo "SCAN SIM FAIL ($level) $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Check the tools and inputs
case $level in
  tile) databases=("${SCAN_TILE_DB:-}") ;;
  top) databases=("${SCAN_TOP_DB:-}" "${SCAN_TOP_TILE_DB:-}") ;;
  *) fail "usage: run.sh tile|top" ;;
esac
for tool in openroad python3 yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for database in "${databases[@]}"; do
  [ -n "$database" ] || fail "no database given"
  [ -f "$database" ] || fail "missing database $database"
done
[ -d "$platform/lib/NLDM" ] || fail "missing Liberty folder $platform/lib/NLDM"
rm -rf "$build"
mkdir -p "$build/models"
echo "== scan shift simulation of the $level in $build"

# Write the netlists from the databases
netlist() {
  echo "writing the $1 netlist from $2"
  SCAN_DB=$2 SCAN_NETLIST=$build/$1.v SCAN_PINS=$build/$1.pins \
    openroad -threads "$threads" -no_splash -no_init -exit -log "$build/$1_netlist.log" \
    "$scripts/write_netlist.tcl" > /dev/null 2>&1
  grep -q "^wrote pin directions" "$build/$1_netlist.log" \
    || { tail -5 "$build/$1_netlist.log"; fail "cannot write the $1 netlist from $2"; }
}
if [ "$level" = tile ]; then
  netlist sic_tile "$SCAN_TILE_DB"
  trace=(--netlist "$build/sic_tile.v" --pins "$build/sic_tile.pins" --top sic_tile --log "${SCAN_TILE_LOG:-}")
  netlists=("$build/sic_tile.v")
  hierarchy=()
else
  netlist sic_top "$SCAN_TOP_DB"
  netlist sic_tile "$SCAN_TOP_TILE_DB"
  trace=(--netlist "$build/sic_top.v" --netlist "$build/sic_tile.v" --pins "$build/sic_top.pins"
    --pins "$build/sic_tile.pins" --top sic_top --tile sic_tile --log "${SCAN_TOP_LOG:-}"
    --tile-log "${SCAN_TILE_LOG:-}")
  netlists=("$build/sic_top.v" "$build/sic_tile.v" "$root/tb/fakeram_256x128.sv")
  hierarchy=(--hierarchical "$scripts/tile_block.vlt")
fi
echo "netlists written after $(elapsed)"

# Trace the chains
python3 "$scripts/scan_chains.py" "${trace[@]}" --report "$build/chains.txt" --bench "$build/scan_chains.svh" \
  | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace, log $build/trace.log"
echo "chains traced after $(elapsed)"

# Make the cell models from the kit's Liberty
# Yosys turns each cell's function into a module. It leaves out the clock gates, which have no function
# in Liberty, and the cells without signal pins, so those are written here.
libraries=()
sequential=()
for flavor in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$library" ] || fail "missing Liberty of $group $flavor in $platform/lib/NLDM"
    libraries+=("$library")
  done
  sequential+=("$library")
done
TMPDIR=/tmp yosys -q -l "$build/models/yosys.log" \
  -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $build/models/cells.v" \
  > /dev/null 2>&1 || fail "cell models from Liberty, log $build/models/yosys.log"
{
  for cell in $(zgrep -h -o 'cell (ICG[^)]*)' "${sequential[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u); do
    printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n' "$cell"
    printf '  reg enable_latch;\n  always_latch if (!CLK) enable_latch = ENA | SE;\n  assign GCLK = CLK & enable_latch;\nendmodule\n\n'
  done
  for lef in "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef; do
    awk '$1 == "MACRO" && $2 ~ /^(TAPCELL|DECAP|FILLER)/ { printf "module %s;\nendmodule\n\n", $2 }' "$lef"
  done
} > "$build/models/extra_cells.v"
echo "cell models: $(grep -c '^module' "$build/models/cells.v") from Liberty," \
  "$(grep -c '^module ICG' "$build/models/extra_cells.v") clock gates and" \
  "$(grep -c '^module' "$build/models/extra_cells.v") cells in all written here"

# Compile
echo "compiling with $(verilator --version)"
verilator --binary -j "$threads" --threads 1 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$build" -Mdir "$build/verilated" \
  "${hierarchy[@]}" "$scripts/scan_shift_tb.sv" "${netlists[@]}" "$build/models/cells.v" "$build/models/extra_cells.v" \
  > "$build/compile.log" 2>&1 || { grep -E "%Error|error:" "$build/compile.log" | head -20; fail "compile, log $build/compile.log"; }
grep "Verilator: Walltime" "$build/compile.log"
echo "compiled after $(elapsed), $(grep -c '%Warning' "$build/compile.log") warnings in $build/compile.log"

# Simulate
timeout "$seconds" "$build/verilated/Vscan_shift_tb" ${SCAN_PLUSARGS:-} 2>&1 | tee "$build/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulator time-out after $seconds s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
verdict=$(grep -E "^SCAN SIM (PASS|FAIL)$" "$build/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "simulation ended without a verdict"

# Name the flops that the bench reports by chain and position
sed -n 's/^SCAN MISMATCH flop at chain \([0-9]*\) position \([0-9]*\) .*/\1 \2/p' "$build/simulation.log" \
  | while read -r chain position; do
      awk -v chain="$chain" -v position="$position" \
        '$1 == chain && $2 == position { print "chain " chain " position " position " is " $4 }' "$build/chains.txt"
    done
echo "$level took $(elapsed)"
[ "$verdict" = "SCAN SIM PASS" ] || fail "simulation, log $build/simulation.log"
echo "SCAN SIM PASS ($level) from ${databases[*]}"
