#!/usr/bin/env bash
# Static IR drop of both levels and the maps of VDD, VDD_CS and VSS
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

# Final layouts and the workload's power reports of sign-off by default
top_odb=$root/build/jojoba_dsc/final.odb
partition_odb=$root/build/cscan/final.odb
top_power=$root/build/signoff/jojoba_dsc/power/instances.tsv
partition_power=$root/build/signoff/cscan/power/instances.tsv
top_report=
partition_report=
out=$root/build/physical

# The specification's limit of 2% holds at 1.25 times the sustained workload's power
scale=1.25
limit_pct=2.0

usage() {
  echo "usage: $0 [--top-odb ODB] [--partition-odb ODB] [--top-power TSV] [--partition-power TSV]"
  echo "       [--top-report JSON] [--partition-report JSON] [--out DIR]"
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --top-odb) top_odb=$2 ;;
    --partition-odb) partition_odb=$2 ;;
    --top-power) top_power=$2 ;;
    --partition-power) partition_power=$2 ;;
    --top-report) top_report=$2 ;;
    --partition-report) partition_report=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2 || usage
done
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/ir_*.png "$out"/ir_drop.txt "$out"/*_ir.txt "$out"/*.voltage.csv

# Reports of the sign-off runs that wrote the power files by default
top_report=${top_report:-$(dirname "$(dirname "$top_power")")/report.json}
partition_report=${partition_report:-$(dirname "$(dirname "$partition_power")")/report.json}

# Fail at once on a missing input
for file in "$top_odb" "$partition_odb" "$top_power" "$partition_power" "$top_report" "$partition_report"; do
  [ -r "$file" ] || { echo "IR DROP FAIL: $file is missing"; exit 1; }
done

# Take power only from the sustained window of the workload, the same at both levels
python3 "$root/scripts/physical/ir_power.py" --report jojoba_dsc "$top_report" --report cscan "$partition_report" \
  || exit 1

# Analyse each level in an OpenROAD session of its own
analyse() {
  local level=$1 odb=$2 power=$3
  local started=$SECONDS
  echo "ir drop: $level from $odb with the power of $power"
  env LEVEL="$level" ODB="$(realpath "$odb")" POWER="$(realpath "$power")" PARTITION_POWER="$(realpath "$partition_power")" \
    POWER_SCALE="$scale" OUT="$out" openroad -exit -no_init -no_splash -threads 2 "$root/scripts/physical/ir_drop.tcl" \
    > "$out/ir_$level.log" 2>&1
  local status=$?
  grep "^ir drop:" "$out/ir_$level.log"
  echo "ir drop: $level finished in $((SECONDS - started)) s with status $status"
  if [ $status -ne 0 ]; then
    tail -n 5 "$out/ir_$level.log" | sed 's/^/    /'
    echo "IR DROP FAIL: the analysis of $level stopped, see $out/ir_$level.log"
    exit 1
  fi
}
analyse cscan "$partition_odb" "$partition_power"
analyse jojoba_dsc "$top_odb" "$top_power"

# Add the levels' drops, draw the maps and judge
python3 "$root/scripts/physical/ir_maps.py" --out "$out" --scale "$scale" --limit-pct "$limit_pct"
