#!/usr/bin/env bash
# Floorplan and scan check of one level, optionally with a test case applied
set -euo pipefail
level=$1
case_file=${2:+$(realpath "$2")}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/$level

echo "check_floorplan.sh: $level ${case_file:+with $case_file}"
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
  RESULTS_DIR="$build" LOG_DIR="$build/logs" REPORTS_DIR="$build/reports" OBJECTS_DIR="$build/objects" \
  OPENROAD_EXE="$(command -v openroad)" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" \
  RUN_LOG_NAME_STEM=check_floorplan${case_file:+_case} CHECK_CASE="$case_file"
