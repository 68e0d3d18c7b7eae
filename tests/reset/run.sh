#!/bin/bash
# Four-state reset simulation of the top with Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-rtl}
case $mode in
  rtl)
    label="RESET SIM"
    build=${BUILD:-$root/build/reset}
    seconds=${SECONDS_LIMIT:-300}
    ;;
  netlist)
    label="RESET NETLIST SIM"
    build=${BUILD:-$root/build/reset-netlist}
    seconds=${SECONDS_LIMIT:-600}
    ;;
  *)
    echo "RESET SIM FAIL usage: run.sh [rtl|netlist]"
    exit 1
    ;;
esac
# RTL_SUBSTITUTE lists files that stand in for the RTL files of the same name
substitute=${RTL_SUBSTITUTE:-}
mkdir -p "$build"
start=$(date +%s)

fail() {
  echo "$label FAIL $*"
  exit 1
}

peak_memory() {
  local kilobytes
  kilobytes=$(tail -1 "$1" 2> /dev/null)
  case $kilobytes in
    '' | *[!0-9]*) echo "peak memory not recorded" ;;
    *) echo "peak memory $(( kilobytes / 1024 )) MB" ;;
  esac
}

# Find the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
echo "using $(iverilog -V 2>&1 | head -1)"

if [ "$mode" = rtl ]; then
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
else
  # Check the netlists and the kit
  top_netlist=${TOP_NETLIST:-}
  tile_netlist=${TILE_NETLIST:-}
  platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
  [ -n "$top_netlist" ] || fail "TOP_NETLIST not given"
  [ -n "$tile_netlist" ] || fail "TILE_NETLIST not given"
  for file in "$top_netlist" "$tile_netlist" "$root/rtl/sic_pkg.sv" "$root/tb/fakeram_256x128.sv"; do
    [ -f "$file" ] || fail "missing file $file"
  done
  [ -d "$platform/verilog/stdcell" ] || fail "missing cell models in $platform/verilog/stdcell"
  [ -x /usr/bin/time ] || fail "missing tool /usr/bin/time"
  echo "== netlist mode in $build"
  echo "top netlist $top_netlist ($(date -r "$top_netlist" '+%F %T'))"
  echo "tile netlist $tile_netlist ($(date -r "$tile_netlist" '+%F %T'))"

  # Rename the kit's RVT models for every cell the netlists use
  python3 "$root/tests/reset/cell_models.py" --netlist "$top_netlist" --netlist "$tile_netlist" \
    --provided fakeram_256x128 --platform "$platform" --out "$build/cells.v" || fail "cell models"

  # Find each tile's reset flop for the stale case
  # The force goes on the flop's internal data net for the first clk edge,
  # because a forced output net returns to the flop's unknown state on release.
  # That net carries the inverse of D, so odd tiles get 0 on it.
  tiles=$(grep -oE '^ *sic_tile +\\g_tile\[[0-9]+\]\.u_tile ' "$top_netlist" | awk '{print $2}')
  [ "$(echo "$tiles" | grep -c .)" -eq 16 ] || fail "$(echo "$tiles" | grep -c .) tile instances in $top_netlist, expected 16"
  flop=$(awk '/^ *[A-Za-z0-9_]+ +\\/ { cell = $1; name = $2 } /^ *\.D\(chain_in_reset\),?$/ { print cell, name }' "$tile_netlist")
  [ "$(echo "$flop" | grep -c .)" -eq 1 ] || fail "no single flop with D on chain_in_reset in $tile_netlist"
  case ${flop%% *} in
    DFFHQN*) ;;
    *) fail "reset flop ${flop#* } is a ${flop%% *}, expected a DFFHQN cell" ;;
  esac
  flop=${flop#* }
  echo "tile reset flop $flop"
  for tile in $tiles; do
    index=$(echo "$tile" | sed 's/^\\g_tile\[\([0-9]*\)\].*/\1/')
    cat << EOF
  initial begin
    if (\$test\$plusargs("stale_chain")) begin
      force dut.$tile .$flop .int_fwire_d = 1'b$(( 1 - index % 2 ));
      #0.75;
      release dut.$tile .$flop .int_fwire_d;
    end
  end
EOF
  done > "$build/reset_stale_netlist.svh"

  # Compile the netlists with the cell models and the SRAM model
  # Icarus cannot use the kit's ifnone paths and ignores the specify blocks,
  # so those notes are counted and not shown.
  echo "compiling sic_top_reset_tb from the netlists in $build"
  compile_start=$(date +%s)
  /usr/bin/time -f "%M" -o "$build/compile.memory" \
    iverilog -g2012 -DNETLIST -I "$build" -s sic_top_reset_tb -o "$build/sic_top_reset_tb.vvp" \
    "$build/cells.v" "$root/tb/fakeram_256x128.sv" "$root/rtl/sic_pkg.sv" "$top_netlist" "$tile_netlist" \
    "$root/tests/reset/sic_top_reset_tb.sv" > "$build/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$build/compile.log" | tail -20; fail "compile, log $build/compile.log"; }
  notes=$(grep -c "sorry: ifnone" "$build/compile.log")
  echo "compiled in $(( $(date +%s) - compile_start )) s, $(peak_memory "$build/compile.memory"), with $notes notes on specify paths"
  grep -v "sorry: ifnone" "$build/compile.log"
fi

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
# last. In the netlists the stale bits are loaded at the first clk edge.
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
  if [ "$mode" = rtl ]; then
    timeout "$seconds" vvp -n "$build/sic_top_reset_tb.vvp" +main_reset_cycles=$main +register_reset_cycles=$register "$@" 2>&1 \
      | tee "$log" | grep --line-buffered -v "^RESET SIM"
    status=${PIPESTATUS[0]}
  else
    case_start=$(date +%s)
    /usr/bin/time -f "%M" -o "$build/run_$name.memory" \
      timeout "$seconds" vvp -n "$build/sic_top_reset_tb.vvp" +main_reset_cycles=$main +register_reset_cycles=$register "$@" 2>&1 \
      | tee "$log" | grep --line-buffered -v "^RESET SIM"
    status=${PIPESTATUS[0]}
    echo "case $name ran $(( $(date +%s) - case_start )) s, $(peak_memory "$build/run_$name.memory")"
  fi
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
echo "$label PASS"
