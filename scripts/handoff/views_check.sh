#!/usr/bin/env bash
# Views of a level against its layout and constraints
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  echo "usage: $0 LEVEL [--views DIR] [--lef LEF] [--gds GDS] [--lib LIB]... [--sdc SDC] [--latency TXT] [--case TXT]" \
    "[--out DIR]"
  exit 2
}
[ $# -ge 1 ] || usage
level=$1
shift

# Default to the level's views, final GDS and flow constraints
views=$root/build/$level/views
lef=""
gds=$root/build/$level/final.gds
libs=()
sdc=$root/constraints/$level.sdc
latency=""
case_file=none
out=$root/build/handoff_checks
while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$2 ;;
    --lef) lef=$2 ;;
    --gds) gds=$2 ;;
    --lib) libs+=("$2") ;;
    --sdc) sdc=$2 ;;
    --latency) latency=$2 ;;
    --case) case_file=$(realpath "$2") ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2 || usage
done
lef=${lef:-$views/$level.lef}
latency=${latency:-$views/clock_latency.txt}
if [ ${#libs[@]} -eq 0 ]; then
  libs=("$views/${level}"_*.lib)
fi
for file in "$lef" "$gds" "$sdc" "$latency" "${libs[@]}"; do
  [ -r "$file" ] || { echo "VIEWS CHECK FAIL: $file is missing"; exit 1; }
done
mkdir -p "$out"
name=views_$level
[ "$case_file" = none ] || name=${name}_$(basename "$case_file" .txt)
started=$SECONDS

# Compare the abstract with the layout
echo "views check: $level, $lef against $gds"
klayout -b -r "$root/scripts/handoff/views_geometry.py" -rd lef="$lef" -rd gds="$gds" -rd case="$case_file" \
  2>&1 | tee "$out/${name}_geometry.log"
geometry=${PIPESTATUS[0]}

# Compare the timing views with the port budgets
echo "views check: $level, ${#libs[@]} Liberty views against $sdc"
lib_arguments=()
for lib in "${libs[@]}"; do
  lib_arguments+=(--lib "$lib")
done
tclsh "$root/scripts/handoff/views_timing.tcl" "${lib_arguments[@]}" --sdc "$sdc" --latency "$latency" \
  --case "$case_file" --report "$out/${name}_timing.txt" 2>&1 | tee "$out/${name}_timing.log"
timing=${PIPESTATUS[0]}

# Give the verdict, and for a case compare the items that it breaks
failed=$(grep -h "^FAIL " "$out/${name}_geometry.log" "$out/${name}_timing.log" | cut -d' ' -f2 | tr -d : | sort -u | xargs)
if [ "$case_file" != none ]; then
  expected=$(grep "^expect " "$case_file" | cut -d' ' -f2- | tr ' ' '\n' | sort -u | xargs)
  outcome="NOT as expected"
  [ "$failed" = "$expected" ] && outcome="as expected"
  echo "views check: the case breaks $expected, which failed $outcome"
fi
echo "views check: finished in $((SECONDS - started)) s"
if [ "$geometry" -ne 0 ] || [ "$timing" -ne 0 ]; then
  echo "VIEWS CHECK FAIL: $level ${failed:-(a check could not run)}"
  exit 1
fi
echo "VIEWS CHECK PASS: $level"
