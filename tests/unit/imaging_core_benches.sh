#!/bin/bash
# Imaging core unit benches: lane, issue stage, horizontal stage and the whole core at 8 and 4 lanes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
rtl="$root/rtl/hcoord.sv $root/rtl/coord_skid.sv $root/rtl/issue.sv $root/rtl/window.sv $root/rtl/lane.sv
     $root/rtl/group_assemble.sv $root/rtl/out_fifo.sv $root/rtl/pixel_writer.sv $root/rtl/imaging_core.sv"

total_pass=0
total_fail=0

# Add the result line of one run to the totals, or count the run as failed
count_run() {
  local name=$1
  local status=$2
  local log=$3
  local result
  result=$(grep -E "^[a-z_]+_tb: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "== $name: failed or no result (exit $status)"
    total_fail=$((total_fail + 1))
    return
  fi
  total_pass=$((total_pass + $(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  total_fail=$((total_fail + $(echo "$result" | sed -E 's/.*, ([0-9]+) failed/\1/')))
}

# Build one bench with Verilator for a lane count
build_bench() {
  local bench=$1
  local lanes=$2
  local dir="$build/${bench}_$lanes"
  echo "== $bench LANES=$lanes: build"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -GLANES="$lanes" \
      --top-module "$bench" --Mdir "$dir" -o "$bench" $rtl "$root/tests/unit/$bench.sv" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "== $bench LANES=$lanes: build failed"
    total_fail=$((total_fail + 1))
    return 1
  fi
}

# Run a built bench with its arguments
run_bench() {
  local bench=$1
  local lanes=$2
  shift 2
  local dir="$build/${bench}_$lanes"
  local name="$bench LANES=$lanes $*"
  local log="$dir/run${*// /_}.log"
  echo "== $name: run"
  timeout 600 "$dir/$bench" "$@" > "$log" 2>&1
  local status=$?
  grep -vE "^- " "$log"
  count_run "$name" "$status" "$log"
}

# Lane arithmetic in four states, so that an unused neighbour must not reach the pixel
echo "== lane_tb: four-state run"
mkdir -p "$build/lane_tb_icarus"
if iverilog -g2012 -o "$build/lane_tb_icarus/lane_tb.vvp" "$root/tests/unit/lane_tb.sv" "$root/rtl/lane.sv" \
    > "$build/lane_tb_icarus/build.log" 2>&1; then
  timeout 600 vvp -n "$build/lane_tb_icarus/lane_tb.vvp" > "$build/lane_tb_icarus/run.log" 2>&1
  status=$?
  tail -3 "$build/lane_tb_icarus/run.log"
  count_run "lane_tb four-state" "$status" "$build/lane_tb_icarus/run.log"
else
  cat "$build/lane_tb_icarus/build.log"
  total_fail=$((total_fail + 1))
fi

for lanes in 8 4; do
  if build_bench issue_tb "$lanes"; then
    run_bench issue_tb "$lanes" +seed=1
  fi
  if build_bench hcoord_tb "$lanes"; then
    run_bench hcoord_tb "$lanes" +seed=1
  fi
  if build_bench imaging_core_tb "$lanes"; then
    for test in steady apex near stress reset; do
      run_bench imaging_core_tb "$lanes" +test=$test
    done
  fi
done

echo "imaging core units: $total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
