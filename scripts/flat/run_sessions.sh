#!/usr/bin/env bash
# Flat timing sessions
set -u

work=$FLAT_WORK
scripts=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work/netlists" "$work/reports"
rm -f "$work"/{slow,fast}_{func,shift}.log "$work"/reports/*.rpt
summary=$work/summary.txt
failures=()

# Choose each level's netlist
# The routed netlist with its SPEF, or else a netlist written from the placed database with no SPEF,
# which makes every session a dry run.
resolve() {
  local level=$1 netlist=$2 placed=$3
  if [[ -f $netlist ]]; then
    echo "$netlist"
  elif [[ -n $placed && -f $placed ]]; then
    echo "flat: $level has no routed netlist at $netlist, writing one from $placed (dry run)" >&2
    FLAT_DB=$placed FLAT_NETLIST=$work/netlists/${level}_placed.v \
      openroad -threads 1 -no_splash -no_init -exit "$scripts/write_netlist.tcl" \
      >"$work/netlists/${level}_placed.log" 2>&1 || return 1
    echo "$work/netlists/${level}_placed.v"
  else
    echo "flat: $level has neither $netlist nor a placed database" >&2
    return 1
  fi
}

top_netlist=$(resolve sic_top "$FLAT_TOP_NETLIST" "$FLAT_TOP_PLACED") || failures+=("no top netlist")
tile_netlist=$(resolve sic_tile "$FLAT_TILE_NETLIST" "$FLAT_TILE_PLACED") || failures+=("no tile netlist")
top_spef_slow=$FLAT_TOP_SPEF_SLOW
top_spef_fast=$FLAT_TOP_SPEF_FAST
tile_spef_slow=$FLAT_TILE_SPEF_SLOW
tile_spef_fast=$FLAT_TILE_SPEF_FAST
if [[ $top_netlist == "$work"/* ]]; then
  top_spef_slow=
  top_spef_fast=
fi
if [[ $tile_netlist == "$work"/* ]]; then
  tile_spef_slow=
  tile_spef_fast=
fi

# Copy the inputs
# Every session then reads the same files, even if a flow rewrites its results during the run. A file
# that is missing keeps its path, so that the sessions fail on it.
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
snapshot() {
  local copies=() file copy
  for file in "$@"; do
    copy=$work/inputs/$(echo "$file" | sha256sum | cut -c1-12)_$(basename "$file")
    if [[ -f $file ]]; then
      [[ -f $copy ]] || cp "$file" "$copy"
      copies+=("$copy")
      echo "$(sha256sum <"$copy" | cut -c1-16) $file" >>"$work/inputs/sources.txt"
    else
      copies+=("$file")
    fi
  done
  echo "${copies[*]}"
}
top_netlist=$(snapshot $top_netlist)
tile_netlist=$(snapshot $tile_netlist)
top_spef_slow=$(snapshot $top_spef_slow)
top_spef_fast=$(snapshot $top_spef_fast)
tile_spef_slow=$(snapshot $tile_spef_slow)
tile_spef_fast=$(snapshot $tile_spef_fast)

# Wait for memory before each session
# A session grows to about FLAT_MEMORY_GB over its first minutes, and the kernel ends the largest process
# when memory runs out. A new session starts only when that much is free beyond what the running
# sessions have still to take.
session_pids=()
free_gb() {
  local available pid child resident
  available=$(awk '$1 == "MemAvailable:" { print int($2 / 1048576) }' /proc/meminfo)
  for pid in "${session_pids[@]}"; do
    kill -0 "$pid" 2>/dev/null || continue
    child=$(pgrep -P "$pid" | head -1)
    resident=$(awk '$1 == "VmRSS:" { print int($2 / 1048576) }' "/proc/${child:-0}/status" 2>/dev/null)
    available=$((available - FLAT_MEMORY_GB + ${resident:-0}))
  done
  echo "$available"
}
wait_for_memory() {
  local waited=0
  while (($(free_gb) < FLAT_MEMORY_GB)); do
    ((waited % 600 == 0)) && echo "flat: waiting for ${FLAT_MEMORY_GB} GB of memory, $(free_gb) GB free now"
    sleep 30
    waited=$((waited + 30))
  done
}

# Run the sessions, at most FLAT_JOBS at a time
all_sessions="slow-func slow-shift fast-func fast-shift"
running=0
if ((${#failures[@]} == 0)); then
  for session in $FLAT_SESSIONS; do
    corner=${session%-*}
    mode=${session#*-}
    case $corner in
      slow) liberty=$FLAT_LIBERTY_SLOW top_spef=$top_spef_slow tile_spef=$tile_spef_slow ;;
      fast) liberty=$FLAT_LIBERTY_FAST top_spef=$top_spef_fast tile_spef=$tile_spef_fast ;;
      *) failures+=("unknown session $session"); continue ;;
    esac
    if ((running >= FLAT_JOBS)); then
      wait -n
      running=$((running - 1))
    fi
    wait_for_memory
    echo "flat: session $corner $mode, log $work/${corner}_$mode.log"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBERTY="$liberty $FLAT_SRAM_LIB" \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef \
      FLAT_SDC=$FLAT_CONSTRAINTS/$mode.sdc FLAT_REPORTS=$work/reports \
      timeout "$FLAT_TIMEOUT" sta -threads 1 -no_splash -exit "$scripts/flat_timing.tcl" \
      >"$work/${corner}_$mode.log" 2>&1 &
    session_pids+=($!)
    running=$((running + 1))
  done
  wait
fi

# Check that each session printed every section and a verdict
sections() {
  local corner=$1
  local analyses="hold"
  [[ $corner == slow ]] && analyses="setup hold"
  for analysis in $analyses; do
    echo "hop top->tile0.chain $analysis"
    echo "hop top->tile0.ring $analysis"
    for index in $(seq 0 14); do
      echo "hop tile$index->tile$((index + 1)) $analysis"
    done
    echo "hop tile15->top $analysis"
    echo "inside top $analysis"
    echo "inside tiles $analysis"
  done
  echo "insertion derated"
  echo "skew clk"
}

{
  echo "Flat timing of sic_top with its 16 sic_tile instances"
  echo "top netlist $top_netlist"
  echo "top SPEF slow ${top_spef_slow:-none} fast ${top_spef_fast:-none}"
  echo "tile netlist $tile_netlist"
  echo "tile SPEF slow $(echo ${tile_spef_slow:-none} | tr ' ' '\n' | sort -u | xargs)"
  echo "tile SPEF fast $(echo ${tile_spef_fast:-none} | tr ' ' '\n' | sort -u | xargs)"
  echo "copied from (sha256 prefix, source):"
  sort -u "$work/inputs/sources.txt" 2>/dev/null | sed 's/^/  /'
  echo "SRAM Liberty $FLAT_SRAM_LIB (typical view, read at both corners)"
  echo
  echo "Worst slack in ps of each kind of path, by session"
  logs=()
  for session in $FLAT_SESSIONS; do
    [[ -f $work/${session/-/_}.log ]] && logs+=("$work/${session/-/_}.log")
  done
  if ((${#logs[@]})); then
    awk '
      FNR == 1 { session = FILENAME; sub(/.*\//, "", session); sub(/\.log$/, "", session) }
      $1 == "FLAT" && ($2 == "hop" || $2 == "inside") && $5 == "slack_ps" {
        row = $2 " " $3
        column = session " " $4
        if (!(row in rows)) { rows[row] = 1; order[++row_count] = row }
        if (!(column in columns)) { columns[column] = 1; heading[++column_count] = column }
        slack[row, column] = $6
      }
      END {
        printf "%-26s", "path"
        for (c = 1; c <= column_count; c++) printf " %18s", heading[c]
        printf "\n"
        for (r = 1; r <= row_count; r++) {
          printf "%-26s", order[r]
          for (c = 1; c <= column_count; c++) printf " %18s", ((order[r], heading[c]) in slack) ? slack[order[r], heading[c]] : "-"
          printf "\n"
        }
      }' "${logs[@]}"
  fi
  echo
  for session in $FLAT_SESSIONS; do
    corner=${session%-*}
    mode=${session#*-}
    log=$work/${corner}_$mode.log
    echo "== $corner $mode"
    if [[ ! -f $log ]]; then
      failures+=("$corner $mode did not run")
      continue
    fi
    grep -E '^FLAT (dry_run|hop|inside|insertion|insertion_sram|skew|skew_sram|parasitics|case|error) ' "$log"
    missing=0
    while read -r section; do
      grep -q "^FLAT $section " "$log" || missing=$((missing + 1))
    done < <(sections "$corner")
    ((missing)) && failures+=("$corner $mode left out $missing of $(sections "$corner" | wc -l) report lines")
    verdict=$(grep -E '^FLAT (PASS|FAIL)' "$log" | tail -1)
    if [[ -z $verdict ]]; then
      failures+=("$corner $mode ended without a verdict (see $log)")
      echo "no verdict"
    else
      echo "$verdict"
      [[ $verdict == "FLAT PASS" ]] || failures+=("$corner $mode: ${verdict#FLAT FAIL }")
    fi
  done
  for session in $all_sessions; do
    [[ " $FLAT_SESSIONS " == *" $session "* ]] || failures+=("session $session left out")
  done
  echo
  if ((${#failures[@]})); then
    reasons=$(printf '%s; ' "${failures[@]}")
    echo "FLAT FAIL ${reasons%; }"
  else
    echo "FLAT PASS"
  fi
} >"$summary"

tail -1 "$summary"
echo "flat: summary in $summary"
[[ $(tail -1 "$summary") == "FLAT PASS" ]]
