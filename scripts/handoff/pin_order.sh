#!/usr/bin/env bash
# Pin order of the top
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  echo "usage: $0 [--odb ODB] [--run NAME] [--out RST] [--case TCL]"
  exit 2
}

# Default to the top's final layout and the document
odb=$root/build/jojoba_dsc/final.odb
run=""
out=$root/doc/pin_order.rst
case_file=none
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2 ;;
    --run) run=$2 ;;
    --out) out=$2 ;;
    --case) case_file=$(realpath "$2") ;;
    *) usage ;;
  esac
  shift 2 || usage
done
[ -r "$odb" ] || { echo "PIN ORDER FAIL: $odb is missing"; exit 1; }
mkdir -p "$(dirname "$out")"

# Read the layout in an OpenROAD session
started=$SECONDS
env HANDOFF_ROOT="$root" ODB="$(realpath "$odb")" ODB_SHOWN="${odb#"$root"/}" RUN="$run" OUT="$(realpath "$out")" \
  CASE="$case_file" openroad -exit -no_init -no_splash "$root/scripts/handoff/pin_order.tcl"
status=$?
echo "pin order: finished in $((SECONDS - started)) s"
exit $status
