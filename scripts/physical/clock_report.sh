#!/usr/bin/env bash
# Clock tree report of one level
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/physical/clock_report.tcl

usage() {
  echo "usage: $0 LEVEL [--odb ODB] [--spef SPEF] [--views DIR] [--extra-sdc SDC] [--out DIR] [--jobs N]"
  exit 2
}
[ $# -ge 1 ] || usage
level=$1
shift

# Final files of the level by default, and the partition's views for the top
odb=$root/build/$level/final.odb
spef=$root/build/$level/final.spef
views=$root/build/cscan/views
extra_sdc=none
out=$root/build/physical/clock_report/$level
jobs=3
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2 ;;
    --spef) spef=$2 ;;
    --views) views=$2 ;;
    --extra-sdc) extra_sdc=$(realpath "$2") ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    *) usage ;;
  esac
  shift 2 || usage
done
mkdir -p "$out"
out=$(realpath "$out")
summary=$out/clock_report.txt
rm -f "$summary" "$out"/clock_report_*

fail() {
  echo "CLOCK REPORT FAIL: $*"
  exit 1
}

# Find the inputs, failing on any that is missing
corners=(slow typ fast)
sdc=$root/constraints/$level.sdc
[ "$extra_sdc" = none ] || sdc="$sdc $extra_sdc"
for file in "$odb" $sdc; do
  [ -r "$file" ] || fail "$file is missing"
done

# Take a SPEF for each corner where the level has them, else its one SPEF for every corner
# The word CORNER in the name given stands for the corner, and final.spef gives final_CORNER.spef. A set of corner
# files with one missing fails, since that corner would be read with another corner's wires.
declare -A spefs
if [[ $spef == *CORNER* ]]; then
  pattern=$spef
  spef=${spef//_CORNER/}
else
  pattern=$(dirname "$spef")/$(basename "$spef" .spef)_CORNER.spef
fi
found=0
for corner in "${corners[@]}"; do
  [ -r "${pattern//CORNER/$corner}" ] && found=$((found + 1))
done
for corner in "${corners[@]}"; do
  file=${pattern//CORNER/$corner}
  if [ $found -gt 0 ]; then
    [ -r "$file" ] || fail "corner $corner has no $file, though other corners have their own"
    spefs[$corner]=$(realpath "$file")
  else
    [ -r "$spef" ] || fail "$spef is missing, and no corner has its own SPEF"
    spefs[$corner]=$(realpath "$spef")
  fi
done

# Run one OpenROAD session for a corner
session() {
  local corner=$1
  local started=$SECONDS
  echo "clock report: $level at $corner started, parasitics from ${spefs[$corner]}"
  env CORNER="$corner" ODB="$(realpath "$odb")" SPEF="${spefs[$corner]}" SDC="$sdc" CLOCK_GATE='sg13g2_slgcp_*' \
    PARTITION_VIEWS="$views" OUT="$out" openroad -exit -no_init -no_splash "$script" > "$out/clock_report_$corner.log" 2>&1
  local status=$?
  echo $status > "$out/clock_report_$corner.status"
  echo "clock report: $level at $corner finished in $((SECONDS - started)) s with status $status"
}
for corner in "${corners[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  session "$corner" &
done
wait

# Fail on a corner that gave no rows, showing the end of its log
failures=()
for corner in "${corners[@]}"; do
  result=$out/clock_report_$corner.tsv
  status=$(cat "$out/clock_report_$corner.status" 2>/dev/null)
  if [ "$status" != 0 ] || [ ! -s "$result" ] || grep -qv "^ROW	" "$result"; then
    failures+=("corner $corner gave no readable rows, see $out/clock_report_$corner.log")
    tail -n 2 "$out/clock_report_$corner.log" | sed 's/^/    /'
  fi
done
[ ${#failures[@]} -eq 0 ] || { printf 'clock report: %s\n' "${failures[@]}"; fail "${#failures[@]} of ${#corners[@]} corners failed"; }

# Write the table, each group's corners together, in the order of the first corner's rows
{
  echo "Clock tree of $level by clock, group and corner"
  echo "layout: $odb"
  for corner in "${corners[@]}"; do
    echo "$corner: ${spefs[$corner]}"
  done
  echo "constraints: $sdc"
  echo
  echo "Insertion delay is the clock's arrival at each sink's clock pin, midway between its early and late arrival."
  echo "Skew is the largest less the smallest, slew the worst at the sinks' clock pins, and the leaf net the longest"
  echo "Manhattan span from a driver to one of its loads on the nets that feed the sinks."
  echo
  printf '%-7s %-36s %-5s %6s %7s %7s %7s %7s %8s %8s  %s\n' clock group corner sinks "min ns" "mean ns" "max ns" \
    "skew ns" "slew ps" "leaf um" "worst slew at, longest leaf net"
  awk -F'\t' -v corners="${corners[*]}" '
    { key = $2 SUBSEP $3; if (!(key in seen)) { seen[key] = 1; order[++count] = key } row[key, $4] = $0 }
    END {
      split(corners, list, " ")
      for (i = 1; i <= count; i++) {
        for (j = 1; j <= length(list); j++) {
          split(row[order[i], list[j]], field, "\t")
          if (field[1] == "") { printf "%s has no row at %s\n", order[i], list[j]; continue }
          printf "%-7s %-36s %-5s %6d %7s %7s %7s %7s %8s %8s  %s, %s\n", field[2], field[3], field[4], field[5], \
            field[6], field[7], field[8], field[9], field[10], field[12], field[11], field[13]
        }
      }
    }' "$out/clock_report_slow.tsv" "$out/clock_report_typ.tsv" "$out/clock_report_fast.tsv"
} > "$summary"
cat "$summary"

# Fail where a group lacks a corner, which its sinks' clocks would then not reach
if grep -q " has no row at " "$summary"; then
  fail "$(grep -c " has no row at " "$summary") groups lack a corner"
fi
echo "CLOCK REPORT DONE: $level, $(grep -c . "$out/clock_report_slow.tsv") rows at each of ${#corners[@]} corners, in $summary"
