#!/usr/bin/env bash
# Four-state netlist simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/gatesim/run.sh reset|domain_off [--case FILE --expect-fail] [TOP_NETLIST [PARTITION_NETLIST]]"
  exit 2
}

[ $# -ge 1 ] || usage
test=$1
shift
case "$test" in
  reset|domain_off) ;;
  *) usage ;;
esac

# Options and netlists, the final ones by default
case_file=""
expect_fail=0
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --case) case_file=${2:-}; shift 2 || usage ;;
    --expect-fail) expect_fail=1; shift ;;
    -*) usage ;;
    *) netlists+=("$1"); shift ;;
  esac
done
top=${netlists[0]:-build/jojoba_dsc/final.v}
partition=${netlists[1]:-build/cscan/final.v}
if [ "$expect_fail" -eq 1 ] && [ -z "$case_file" ]; then
  echo "gatesim $test: FAIL, --expect-fail needs a --case"
  exit 1
fi

name=$test${case_file:+_$(basename "$case_file" .txt)}
build=${GATESIM_BUILD:-build/gatesim}/$name
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$top" "$partition" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ${case_file:+"$case_file"}; do
  if [ ! -f "$file" ]; then
    echo "gatesim $test: FAIL, $file is missing"
    exit 1
  fi
done
echo "gatesim $test: top $top, partition $partition${case_file:+, case $case_file}, in $build"
rm -rf "$build"
mkdir -p "$build"

# Copy the cell models without their specify blocks, which Icarus cannot read, tie the delayed copies of the
# inputs that those blocks would have driven to the inputs themselves, and give every flop and latch output a delay
# of 0.1 ns. Each zero-delay clock buffer costs one scheduling step, so without that delay a flop behind more clock
# buffers than its driver takes the driver's new value at the same edge.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e '/^[[:space:]]*wire delayed_/d' -e 's/delayed_//g' \
  -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
  "$cells/sg13g2_stdcell.v" > "$build/cells.v"

# Check the netlists, apply the case, and write the bench's lists of states, clamps and partition nets
python3 tests/gatesim/prepare.py --top "$top" --partition "$partition" --out "$build" \
  --library "$build/cells.v" --library "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  --library "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" ${case_file:+--case "$case_file"} \
  || { echo "gatesim $test: FAIL, the netlists cannot be prepared"; exit 1; }

# Build
echo "gatesim $test: building with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -I "$build" -I tests/gatesim -s gatesim_tb -o "$build/gatesim.vvp" \
    tests/gatesim/gatesim_tb.sv "$build/top.v" "$build/partition.v" "$build/cells.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1; then
  grep -m10 -i "error" "$build/build.log" || tail -10 "$build/build.log"
  echo "gatesim $test: FAIL, the bench does not build"
  exit 1
fi

# Run, for at most 40 minutes, since the domain-off run alone takes about 12
echo "gatesim $test: running"
status=0
timeout 2400 vvp -n "$build/gatesim.vvp" +test="$test" +record="$build/record.txt" 2>&1 | tee "$build/run.log" \
  || status=$?
verdict=$(grep "^GATESIM " "$build/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  echo "gatesim $test: FAIL, the simulation ended with status $status and no verdict"
  exit 1
fi

# A bad input must fail on an unknown output or always-on state, and a good one pass
if [ "$expect_fail" -eq 1 ]; then
  caught="^ERROR: (m_pix control|m_cs control|s_beam_tready|ring_sdo) is unknown"
  if [ "$test" = domain_off ]; then
    caught="$caught|^ERROR: (always-on state|output) unknown"
  fi
  if [[ "$verdict" == "GATESIM FAIL"* ]] && grep -Eq "$caught" "$build/run.log" \
     && ! grep -q "watchdog" "$build/run.log"; then
    echo "gatesim $test: PASS, the case failed on an unknown as it must"
    exit 0
  fi
  echo "gatesim $test: FAIL, the check did not find the unknown that the case introduces"
  exit 1
fi
if [[ "$verdict" != "GATESIM PASS"* ]]; then
  echo "gatesim $test: FAIL"
  exit 1
fi

# Replay the recorded law ends, steps and beats through the reference model
if [ "$test" = domain_off ]; then
  echo "gatesim $test: checking the lines against the reference model"
  if ! verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/gatesim --Mdir "$build/line_check" \
      --top-module line_check -o line_check model/jojoba_model.sv tests/gatesim/line_check.sv \
      > "$build/line_check.log" 2>&1; then
    grep -m5 "%Error" "$build/line_check.log" || tail -5 "$build/line_check.log"
    echo "gatesim $test: FAIL, the line check does not build"
    exit 1
  fi
  "$build/line_check/line_check" +record="$build/record.txt" > "$build/line_check_run.log" 2>&1 || true
  grep -v "^- " "$build/line_check_run.log"
  if ! grep -q "^LINE CHECK PASS" "$build/line_check_run.log"; then
    echo "gatesim $test: FAIL, the lines differ from the reference model"
    exit 1
  fi
fi
echo "gatesim $test: PASS"
