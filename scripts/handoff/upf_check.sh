#!/usr/bin/env bash
# Power intent against the final netlists and layouts
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  echo "usage: $0 [--upf UPF] [--top-netlist V] [--partition-netlist V] [--top-odb ODB] [--partition-odb ODB] [--case TXT]"
  exit 2
}

# Default to the committed UPF and both final levels
upf=$root/constraints/jojoba_dsc.upf
top_netlist=$root/build/jojoba_dsc/final.v
partition_netlist=$root/build/cscan/final.v
top_odb=$root/build/jojoba_dsc/final.odb
partition_odb=$root/build/cscan/final.odb
case_file=none
while [ $# -gt 0 ]; do
  case $1 in
    --upf) upf=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --partition-netlist) partition_netlist=$2 ;;
    --top-odb) top_odb=$2 ;;
    --partition-odb) partition_odb=$2 ;;
    --case) case_file=$(realpath "$2") ;;
    *) usage ;;
  esac
  shift 2 || usage
done
for file in "$upf" "$top_netlist" "$partition_netlist" "$top_odb" "$partition_odb"; do
  [ -r "$file" ] || { echo "UPF CHECK FAIL: $file is missing"; exit 1; }
done

# Check in an OpenROAD session
started=$SECONDS
echo "upf check: $upf against $top_netlist and $partition_netlist"
env UPF="$(realpath "$upf")" TOP_NETLIST="$(realpath "$top_netlist")" PARTITION_NETLIST="$(realpath "$partition_netlist")" \
  TOP_ODB="$(realpath "$top_odb")" PARTITION_ODB="$(realpath "$partition_odb")" CASE="$case_file" \
  openroad -exit -no_init -no_splash "$root/scripts/handoff/upf_check.tcl"
status=$?
echo "upf check: finished in $((SECONDS - started)) s"
exit $status
