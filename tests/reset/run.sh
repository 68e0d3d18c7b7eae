#!/bin/bash
# Four-state reset simulation of the top with Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/reset}
seconds=${SECONDS_LIMIT:-300}
# RTL_SUBSTITUTE lists files that stand in for the RTL files of the same name
substitute=${RTL_SUBSTITUTE:-}
mkdir -p "$build"
start=$(date +%s)

fail() {
  echo "RESET SIM FAIL $*"
  exit 1
}

# Find the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
echo "using $(iverilog -V 2>&1 | head -1)"

# Collect the RTL from the design description
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/sic_top.json") || fail "cannot read designs/sic_top.json"
sources=()
for file in $files; do
  source="$root/$file"
  for replacement in $substitute; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      source=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
      echo "substituting $replacement for $file"
    fi
  done
  [ -f "$source" ] || fail "missing file $source"
  sources+=("$source")
done
for replacement in $substitute; do
  printf '%s\n' $files | grep -qx "rtl/$(basename "$replacement")" || fail "no RTL file matches $replacement"
done

# Compile with the models of the clock gate cell and the SRAM macro
# Icarus notes that some always_comb blocks are sensitive to whole vectors;
# that only adds evaluations, so those notes are counted and not shown.
echo "compiling sic_top_reset_tb (${#sources[@]} RTL files) in $build"
iverilog -g2012 -s sic_top_reset_tb -o "$build/sic_top_reset_tb.vvp" \
  "$root/tests/tile/clock_gate_model.sv" "$root/tb/fakeram_256x128.sv" "${sources[@]}" \
  "$root/tests/reset/sic_top_reset_tb.sv" > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$build/compile.log" | tail -20; fail "compile"; }
notes=$(grep -c "sorry: constant selects" "$build/compile.log")
echo "compiled with $notes sensitivity notes"
grep -v "sorry: constant selects" "$build/compile.log"

# Run each reset order
# The short case holds both resets for the minimum of 4 cycles of their
# clocks and releases the main reset first. The long case holds the main
# reset for 100 clk cycles, so the register domain leaves reset first. The
# stale case starts tile 15's reset bit at 1 and the one behind it at 0, and
# the rearm case asserts rst_n again one cycle after a first release, while
# the first wave is still in the tiles. Both offer beats from the first cycle
# after the last release and read STATUS across it, the stale case up to the
# last edge that must see bit 2 set and the rearm case from the first that
# must see it clear. The simulation's own verdicts are held back and printed
# last.
verdicts=()
for case in "short 4 4" "long 100 4" \
  "stale 4 4 +stale_chain +offer_beats +poll_status +idle_cycles=20 +tail_cycles=10" \
  "rearm 6 4 +main_gap_cycles=1 +main_second_cycles=16 +offer_beats +poll_status +poll_delay=5 +idle_cycles=20 +tail_cycles=10"; do
  set -- $case
  name=$1
  main=$2
  register=$3
  shift 3
  echo "== case $name: main reset $main clk cycles, register reset $register axil_clk cycles $* (time limit $seconds s)"
  log="$build/run_$name.log"
  timeout "$seconds" vvp -n "$build/sic_top_reset_tb.vvp" +main_reset_cycles=$main +register_reset_cycles=$register "$@" 2>&1 \
    | tee "$log" | grep --line-buffered -v "^RESET SIM"
  status=${PIPESTATUS[0]}
  [ "$status" -eq 124 ] && fail "case $name simulator time-out after $seconds s"
  [ "$status" -eq 0 ] || fail "case $name simulator exit status $status"
  last=$(grep -E "^RESET SIM (PASS|FAIL)" "$log" | tail -1)
  [ -n "$last" ] || fail "case $name ended without a final line"
  verdicts+=("$name: $last")
done

# Report
echo "run took $(( $(date +%s) - start )) s"
printf 'case %s\n' "${verdicts[@]}"
for verdict in "${verdicts[@]}"; do
  [ "${verdict#*: }" = "RESET SIM PASS" ] || fail "in case ${verdict%%:*}"
done
echo "RESET SIM PASS"
