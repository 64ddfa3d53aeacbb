#!/bin/bash
# Store-side unit benches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
benches=${*:-"ingest_tb sector_store_tb vcoord_tb sram_64x64_tb"}

# The kit model needs FUNCTIONAL for a zero-delay simulation
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl="$root/rtl/sram_512x64.sv $root/rtl/sram_64x64.sv $root/rtl/write_buffer.sv $root/rtl/sector_store.sv $root/rtl/ingest.sv $root/rtl/vcoord.sv"

total_pass=0
total_fail=0

for bench in $benches; do
  echo "== $bench: build"
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL -j 4 \
      --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
      $models $rtl "$root/tests/unit/$bench.sv" > "$build/$bench/build.log" 2>&1; then
    tail -20 "$build/$bench/build.log"
    echo "== $bench: build failed"
    total_fail=$((total_fail + 1))
    continue
  fi

  echo "== $bench: run"
  timeout 600 "$build/$bench/$bench" | tee "$build/$bench/run.log"
  status=${PIPESTATUS[0]}
  result=$(grep -E "^$bench: [0-9]+ passed, [0-9]+ failed$" "$build/$bench/run.log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "== $bench: no result (exit $status)"
    total_fail=$((total_fail + 1))
    continue
  fi
  pass=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/')
  fail=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/')
  total_pass=$((total_pass + pass))
  total_fail=$((total_fail + fail))
done

echo "unit: $total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
