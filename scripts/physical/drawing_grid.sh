#!/usr/bin/env bash
# Drawing grid of a level's GDS
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
gds=${1:-$root/build/jojoba_dsc/final.gds}
out=${2:-$root/build/physical}
mkdir -p "$out"

# Check every shape and placement outside the kit's macros against the manufacturing grid
started=$SECONDS
klayout -b -r "$root/scripts/physical/drawing_grid.py" -rd gds="$gds" 2>&1 | tee "$out/drawing_grid_$(basename "${gds%%.*}").log"
status=${PIPESTATUS[0]}
echo "drawing grid: finished in $((SECONDS - started)) s"
exit $status
