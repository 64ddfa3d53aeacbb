#!/bin/bash
# C-scan unit benches

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
passed=0
failed=0

partition_files="rtl/cscan.sv rtl/cscan_samples.sv rtl/cscan_gate.sv rtl/cscan_regs.sv rtl/cscan_table.sv
  rtl/cscan_law_end.sv rtl/cscan_lines.sv rtl/cscan_stream.sv rtl/sram_64x64.sv
  $sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
slice_files="rtl/cscan_out.sv"
power_files="rtl/power_seq.sv rtl/cs_clamps.sv rtl/clamp_and.sv rtl/clamp_or.sv rtl/sync_2ff.sv
  rtl/clock_gate.sv $cell_models/sg13g2_udp.v"

# Record one run from its last lines
judge() {
  local name=$1
  local log=$2
  if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    echo "  $name: pass ($(grep -m1 "checks passed" "$log"))"
    passed=$((passed + 1))
  else
    echo "  $name: FAIL, see $log"
    grep -m5 -E "ERROR|FAIL" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Build one bench with Verilator and run it once per argument set
verilator_bench() {
  local top=$1
  local files=$2
  local library=$3
  shift 3
  local dir=$build/$top
  mkdir -p "$dir"
  echo "building $top"
  for file in $files tests/unit/$top.sv; do
    if [ ! -f "$file" ]; then
      echo "  $top: FAIL, missing $file"
      failed=$((failed + 1))
      return
    fi
  done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      -DFUNCTIONAL --top-module "$top" -Mdir "$dir" -o "$top" tests/unit/$top.sv $files $library \
      > "$dir/build.log" 2>&1; then
    echo "  $top: FAIL, build error in $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  for arguments in "$@"; do
    local log=$dir/run_${arguments//[^a-z0-9]/_}.log
    echo "running $top $arguments"
    # shellcheck disable=SC2086
    timeout 600 "$dir/$top" $arguments > "$log" 2>&1
    judge "$top $arguments" "$log"
  done
}

verilator_bench cscan_tb "$partition_files" "" "+seed=1" "+seed=2 +laws=1000" "+seed=3 +laws=1000"
verilator_bench cscan_out_tb "$slice_files" "" "+seed=1" "+seed=2 +rounds=150" "+seed=3 +rounds=150"
verilator_bench power_seq_tb "$power_files" "-v $cell_models/sg13g2_stdcell.v" ""
verilator_bench cscan_power_tb "$partition_files $slice_files $power_files" "-v $cell_models/sg13g2_stdcell.v" \
  "+seed=1" "+seed=2"

# Run the partition bench in four-state simulation
echo "building cscan_tb in Icarus"
mkdir -p "$build/cscan_tb_icarus"
# shellcheck disable=SC2086
if iverilog -g2012 -DFUNCTIONAL -s cscan_tb -o "$build/cscan_tb_icarus/cscan_tb.vvp" tests/unit/cscan_tb.sv \
    $partition_files > "$build/cscan_tb_icarus/build.log" 2>&1; then
  echo "running cscan_tb in Icarus +seed=4"
  timeout 900 vvp -n "$build/cscan_tb_icarus/cscan_tb.vvp" +seed=4 +laws=300 > "$build/cscan_tb_icarus/run.log" 2>&1
  judge "cscan_tb icarus +seed=4" "$build/cscan_tb_icarus/run.log"
else
  echo "  cscan_tb icarus: FAIL, build error in $build/cscan_tb_icarus/build.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
