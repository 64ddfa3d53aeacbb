#!/usr/bin/env bash
# Clock slew at every pin of the tree
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/physical/clock_slew.tcl

# Final files by default
top_netlist=$root/build/jojoba_dsc/final.v
partition_netlist=$root/build/cscan/final.v
top_spef=$root/build/jojoba_dsc/final_CORNER.spef
partition_spef=$root/build/cscan/final_CORNER.spef
extra_sdc=none
out=$root/build/physical
jobs=2

usage() {
  echo "usage: $0 [--top-netlist V] [--partition-netlist V] [--top-spef SPEF] [--partition-spef SPEF]"
  echo "          [--extra-sdc SDC] [--out DIR] [--jobs N]"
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
    *) usage ;;
  esac
  shift 2 || usage
done
mkdir -p "$out"
out=$(realpath "$out")
summary=$out/clock_slew.txt
rm -f "$summary" "$out"/clock_slew_*_*.txt

# Fail at once on a missing input, parasitics included, since an ideal clock has no slew to read
for file in "$top_netlist" "$partition_netlist"; do
  [ -r "$file" ] || { echo "CLOCK SLEW FAIL: $file is missing"; exit 1; }
done
for corner in slow fast; do
  for file in "${top_spef//CORNER/$corner}" "${partition_spef//CORNER/$corner}"; do
    [ -r "$file" ] || { echo "CLOCK SLEW FAIL: $file is missing"; exit 1; }
  done
done

# Run one sta session
session() {
  local mode=$1 corner=$2
  local started=$SECONDS
  echo "clock slew: $mode at $corner started"
  env PHYSICAL_ROOT="$root" MODE="$mode" CORNER="$corner" TOP_NETLIST="$(realpath "$top_netlist")" \
    PARTITION_NETLIST="$(realpath "$partition_netlist")" TOP_SPEF="$top_spef" PARTITION_SPEF="$partition_spef" \
    EXTRA_SDC="$extra_sdc" OUT="$out" sta -no_init -no_splash -exit "$script" > "$out/clock_slew_${mode}_$corner.log" 2>&1
  local status=$?
  echo "clock slew: $mode at $corner finished in $((SECONDS - started)) s with status $status"
}

# Read the functional mode at the slow corner first
session func_cs_on slow
runs=("func_cs_on slow")

# Read every other mode and corner too where the SDC sets a clock-path limit, since that limit binds in each
limited=no
grep -q "	sdc	" "$out/clock_slew_func_cs_on_slow.txt" 2>/dev/null && limited=yes
if [ $limited = yes ]; then
  for mode in func_cs_on func_cs_off scan_shift scan_capture; do
    for corner in slow fast; do
      [ "$mode $corner" = "func_cs_on slow" ] && continue
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session "$mode" "$corner" &
      runs+=("$mode $corner")
    done
  done
  wait
fi

# Collect each session's line, and fail on a session that gave none
failures=()
rows=()
for run in "${runs[@]}"; do
  read -r mode corner <<< "$run"
  result=$out/clock_slew_${mode}_$corner.txt
  if [ ! -s "$result" ]; then
    failures+=("$mode at $corner did not finish, see $out/clock_slew_${mode}_$corner.log")
    tail -n 5 "$out/clock_slew_${mode}_$corner.log" | sed 's/^/    /'
    continue
  fi
  IFS=$'\t' read -r tag _ _ limit_source pins over slack pin slew limit < "$result"
  if [ "$tag" != RESULT ] || ! [[ $pins =~ ^[0-9]+$ && $over =~ ^[0-9]+$ && $slack =~ ^-?[0-9.]+$ ]]; then
    failures+=("$mode at $corner gave an unreadable result: $(head -c 200 "$result")")
    continue
  fi
  rows+=("$(printf '%-13s %-6s %-8s %6s %6s %9s  %s (%s ns, limit %s ns)' "$mode" "$corner" "$limit_source" "$pins" "$over" \
    "$slack" "$pin" "$slew" "$limit")")
  [ "$over" -eq 0 ] || failures+=("$over tree pins over their limit in $mode at $corner, worst $pin at $slew ns, limit $limit ns")
done

# Write the summary table
{
  echo "Clock slew at every pin of the clock tree, flat across jojoba_dsc and cscan"
  echo "top: $top_netlist, $top_spef"
  echo "partition: $partition_netlist, $partition_spef"
  [ "$extra_sdc" = none ] || echo "extra constraints: $extra_sdc"
  if [ $limited = no ]; then
    echo "The SDC sets no clock-path limit (set_max_transition -clock_path), so each pin is held to its Liberty"
    echo "max_transition, read at the slow corner in the functional mode."
  fi
  echo
  printf '%-13s %-6s %-8s %6s %6s %9s  %s\n' mode corner limit pins over margin "least margin at"
  printf '%s\n' "${rows[@]}"
} > "$summary"
cat "$summary"

# Verdict
if [ ${#failures[@]} -gt 0 ]; then
  printf 'clock slew: %s\n' "${failures[@]}"
  echo "CLOCK SLEW FAIL: ${#failures[@]} misses"
  exit 1
fi
echo "CLOCK SLEW PASS: ${#rows[@]} mode and corner readings, every tree pin within its limit"
