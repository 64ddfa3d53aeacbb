#!/usr/bin/env bash
# Latency check: groups without contention reach m_pix_tvalid within 9 cycles of the coordinate register
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${LATENCY_BUILD:-build/latency}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "latency: building in $build"
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL --Mdir "$build/obj" --top-module latency_tb -o latency_tb \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/cells/*.v $files \
  model/jojoba_model.sv tb/jojoba_stimulus.sv tests/latency/latency_tb.sv > "$build/build.log" 2>&1 \
  || { grep -m5 "%Error" "$build/build.log"; echo "latency: FAIL, the bench does not build"; exit 1; }

# The limit of the specification must pass
echo "latency: run at the limit of 9 cycles"
"$build/obj/latency_tb" > "$build/limit9.log" 2>&1 || true
grep -v "^- " "$build/limit9.log" | tail -8
if ! tail -5 "$build/limit9.log" | grep -q "^LATENCY PASS"; then
  echo "latency: FAIL, a group without contention took over 9 cycles"
  exit 1
fi

# A limit below the pipeline depth must fail, or the check measures nothing
echo "latency: run at a limit of 7 cycles, which must fail"
"$build/obj/latency_tb" +limit=7 > "$build/limit7.log" 2>&1 || true
grep "^LATENCY" "$build/limit7.log" || true
if ! grep -q "^LATENCY FAIL" "$build/limit7.log"; then
  echo "latency: FAIL, the check passed a limit of 7 cycles"
  exit 1
fi
echo "latency: PASS"
