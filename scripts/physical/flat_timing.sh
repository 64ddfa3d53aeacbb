#!/usr/bin/env bash
# Flat timing across both levels
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/physical/flat_timing.tcl

# Final files by default
top_netlist=$root/build/jojoba_dsc/final.v
partition_netlist=$root/build/cscan/final.v
top_spef=$root/build/jojoba_dsc/final_CORNER.spef
partition_spef=$root/build/cscan/final_CORNER.spef
extra_sdc=none
out=$root/build/physical
jobs=2
modes="func_cs_on func_cs_off scan_shift scan_capture"
corners="slow fast"

usage() {
  echo "usage: $0 [--top-netlist V] [--partition-netlist V] [--top-spef SPEF|none] [--partition-spef SPEF]"
  echo "          [--extra-sdc SDC] [--out DIR] [--jobs N] [--modes 'M ...']"
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2 ;;
    --partition-netlist) partition_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --partition-spef) partition_spef=$2 ;;
    --extra-sdc) extra_sdc=$(realpath "$2") ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    --modes) modes=$2 ;;
    *) usage ;;
  esac
  shift 2 || usage
done
mkdir -p "$out"
out=$(realpath "$out")
summary=$out/flat_timing.txt
rm -f "$summary" "$out"/flat_*_*.txt

# Fail at once on a missing input
for file in "$top_netlist" "$partition_netlist"; do
  [ -r "$file" ] || { echo "FLAT TIMING FAIL: $file is missing"; exit 1; }
done
if [ "$top_spef" = none ]; then
  partition_spef=none
  echo "flat timing: no parasitics, ideal clocks (only until the final layout exists)"
else
  for corner in $corners; do
    for file in "${top_spef//CORNER/$corner}" "${partition_spef//CORNER/$corner}"; do
      [ -r "$file" ] || { echo "FLAT TIMING FAIL: $file is missing"; exit 1; }
    done
  done
fi

# Run one sta session for each mode and corner, as sign-off loads one corner at a time
session() {
  local mode=$1 corner=$2
  local started=$SECONDS
  env PHYSICAL_ROOT="$root" MODE="$mode" CORNER="$corner" TOP_NETLIST="$(realpath "$top_netlist")" \
    PARTITION_NETLIST="$(realpath "$partition_netlist")" TOP_SPEF="$top_spef" PARTITION_SPEF="$partition_spef" \
    EXTRA_SDC="$extra_sdc" OUT="$out" sta -no_init -no_splash -exit "$script" > "$out/flat_${mode}_$corner.log" 2>&1
  local status=$?
  echo "flat timing: $mode at $corner finished in $((SECONDS - started)) s with status $status"
}
echo "flat timing: modes $modes at corners $corners, $jobs sessions at a time, results in $out"
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "flat timing: $mode at $corner started"
    session "$mode" "$corner" &
  done
done
wait

# Collect each session's line, and fail on a session that gave none
failures=()
rows=()
paths=()
worst_setup=""
worst_hold=""
for mode in $modes; do
  for corner in $corners; do
    result=$out/flat_${mode}_$corner.txt
    if [ ! -s "$result" ]; then
      failures+=("$mode at $corner did not finish, see $out/flat_${mode}_$corner.log")
      tail -n 5 "$out/flat_${mode}_$corner.log" | sed 's/^/    /'
      continue
    fi
    IFS=$'\t' read -r tag _ _ setup_wns setup_tns hold_wns hold_tns setup_path hold_path boundary_setup boundary_hold < "$result"
    number='^-?[0-9]+\.[0-9]+$'
    if [ "$tag" != RESULT ] || ! [[ $setup_wns =~ $number && $setup_tns =~ $number && $hold_wns =~ $number && $hold_tns =~ $number ]]; then
      failures+=("$mode at $corner gave an unreadable result: $(head -c 200 "$result")")
      continue
    fi
    rows+=("$(printf '%-13s %-6s %10s %11s %10s %11s' "$mode" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns")")
    paths+=("$mode $corner setup: $setup_path" "$mode $corner hold: $hold_path")
    paths+=("$mode $corner setup through the partition's pins: $boundary_setup")
    paths+=("$mode $corner hold through the partition's pins: $boundary_hold")
    if awk -v value="$setup_wns" 'BEGIN { exit !(value < 0) }'; then
      failures+=("setup $setup_wns ns in $mode at $corner")
    fi
    if awk -v value="$hold_wns" 'BEGIN { exit !(value < 0) }'; then
      failures+=("hold $hold_wns ns in $mode at $corner")
    fi
    if [ -z "$worst_setup" ] || awk -v a="$setup_wns" -v b="${worst_setup%% *}" 'BEGIN { exit !(a < b) }'; then
      worst_setup="$setup_wns ns ($mode, $corner)"
    fi
    if [ -z "$worst_hold" ] || awk -v a="$hold_wns" -v b="${worst_hold%% *}" 'BEGIN { exit !(a < b) }'; then
      worst_hold="$hold_wns ns ($mode, $corner)"
    fi
  done
done

# Write the summary table
{
  echo "Flat timing of jojoba_dsc with u_cscan as its netlist"
  echo "top: $top_netlist, $top_spef"
  echo "partition: $partition_netlist, $partition_spef"
  [ "$extra_sdc" = none ] || echo "extra constraints: $extra_sdc"
  echo "In func_cs_off the clamps are closed by the mode's case analysis and the partition's own paths are left out."
  echo
  printf '%-13s %-6s %10s %11s %10s %11s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
  printf '%s\n' "${rows[@]}"
  echo
  echo "Worst paths (slack in ns, startpoint, endpoint)"
  printf '%s\n' "${paths[@]}"
} > "$summary"
cat "$summary"

# Verdict
if [ ${#failures[@]} -gt 0 ]; then
  printf 'flat timing: %s\n' "${failures[@]}"
  echo "FLAT TIMING FAIL: ${#failures[@]} misses, worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}"
  exit 1
fi
echo "FLAT TIMING PASS: worst setup $worst_setup, worst hold $worst_hold"
