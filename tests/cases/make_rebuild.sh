#!/usr/bin/env bash
# Make rebuild check

set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/check_make}
case_file=
expect_fail=0
goals="images handoff place-cscan place-top"

# Read the options
while [[ $# -gt 0 ]]; do
  case $1 in
    --case) case_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) echo "make rebuild: unknown option $1" >&2; exit 2 ;;
  esac
done

# Check the tools
for tool in make md5sum sed; do
  command -v $tool > /dev/null || { echo "MAKE REBUILD FAIL: $tool not found"; exit 1; }
done
echo "make rebuild: $(make --version | head -1), work folder $work"

# Copy what the Makefile reads into a fresh tree
rm -rf "$work"
mkdir -p "$work/tree/scripts" "$work/tree/runs" "$work/stub/bin"
cp "$root/Makefile" "$work/tree/"
cp -r "$root/flow" "$root/rtl" "$root/constraints" "$root/signoff" "$work/tree/"
cp -r "$root/scripts/physical" "$root/scripts/handoff" "$work/tree/scripts/"
tree=$work/tree

# Apply the case to the copied Makefile
if [[ -n $case_file ]]; then
  sed -i -f "$case_file" "$tree/Makefile"
  if cmp -s "$root/Makefile" "$tree/Makefile"; then
    echo "MAKE REBUILD FAIL: case $case_file changed nothing in the Makefile"
    exit 1
  fi
  echo "make rebuild: Makefile changed by case $case_file"
fi

# Stub the own checks that the Makefile runs
for script in $(grep -ohE '(tests|scripts)/[A-Za-z0-9_/]+\.sh' "$tree/Makefile" "$tree/scripts/physical/physical.mk" | sort -u); do
  mkdir -p "$tree/$(dirname "$script")"
  printf '#!/usr/bin/env bash\necho "stub %s"\n' "$script" > "$tree/$script"
  chmod +x "$tree/$script"
done

# Stub ORFS, writing the outputs of each stage
# The netlist and the partition's views get the same content on every run, as the real tools give for
# unchanged inputs, so that their content stamps keep the next level.
cat > "$work/stub/orfs" << 'EOF'
#!/usr/bin/env bash
set -eo pipefail
directory=$1
shift
level=$(basename "$directory")
stage=
mode=
corner=
for argument in "$@"; do
  case $argument in
    RUN_LOG_NAME_STEM=*) stage=${argument#*=} ;;
    MODE=*) mode=${argument#*=} ;;
    VIEW_CORNER=*) corner=${argument#*=} ;;
    GDS_MERGED_FILE=*) stage=gds; gds=${argument#*=} ;;
    */1_2_yosys.v) stage=synth ;;
    */klayout.lyt) stage=layers ;;
  esac
done
content=$(date +%s.%N)
write() { mkdir -p "$(dirname "$1")"; echo "$2" > "$1"; }
case $stage in
  synth) write "$directory/1_2_yosys.v" "$(cat rtl/*.sv constraints/*.sdc constraints/*/*.sdc flow/$level/config.mk | md5sum)" ;;
  floorplan) write "$directory/2_floorplan.odb" "$content" ;;
  pdn) write "$directory/3_pdn.odb" "$content" ;;
  place) write "$directory/3_place.odb" "$content" ;;
  cts) write "$directory/clock_latency.txt" "1.000"; write "$directory/4_cts.odb" "$content" ;;
  groute) write "$directory/5_groute.odb" "$content" ;;
  route) write "$directory/5_route.odb" "$content" ;;
  eco) write "$directory/5_eco.odb" "$content" ;;
  finish)
    write "$directory/final.odb" "$content"; write "$directory/final.v" "$content"
    for spef in slow typ fast; do write "$directory/final_$spef.spef" "$content"; done ;;
  mode_sdc) write "$directory/views/${level}_$mode.sdc" "$content" ;;
  timing) write "$directory/timing_$mode.txt" "$content" ;;
  views)
    write "$directory/views/${level}_$corner.lib" "$content"
    if [[ $corner == slow ]]; then
      write "$directory/views/$level.lef" "abstract"
      write "$directory/views/clock_latency.txt" "1.000"
    fi ;;
  layers) write "$directory/objects/klayout.lyt" "$content" ;;
  gds) write "$gds" "$content" ;;
  *) echo "stub orfs: unknown call $*" >&2; exit 1 ;;
esac
echo "STAGE $level $stage${mode:+ $mode}${corner:+ $corner}" >> "$STAGE_LOG"
EOF
cat > "$work/stub/bin/openroad" << 'EOF'
#!/usr/bin/env bash
echo "STAGE image $(basename "$RESULTS_DIR") $(basename "${@: -1}")" >> "$STAGE_LOG"
echo image > "$IMAGE"
EOF
cat > "$work/stub/bin/magick" << 'EOF'
#!/usr/bin/env bash
output=${@: -1}
cp "$1" "${output#PNG8:}"
EOF
cat > "$work/stub/bin/signoff" << 'EOF'
#!/usr/bin/env bash
echo "signoff must not run in the make rebuild check" >&2
exit 1
EOF
chmod +x "$work/stub/orfs" "$work/stub/bin/"*

# Run make on the stub tree, listing the stages that ran
# The caller's make flags are dropped, so that a -k or -n of an outer make cannot hide a stage.
build() {
  local name=$1
  shift
  : > "$work/$name.stages"
  if ! (cd "$tree" && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS PATH="$work/stub/bin:$PATH" \
      STAGE_LOG="$work/$name.stages" make "orfs=$work/stub/orfs \$(BUILD)/\$(1)" "$@") > "$work/$name.log" 2>&1; then
    echo "MAKE REBUILD FAIL: make $* stopped, see $work/$name.log"
    tail -5 "$work/$name.log"
    exit 1
  fi
  echo "make rebuild: make $* ran $(wc -l < "$work/$name.stages") stages"
}

# Fail on any stage of a build that should have run none
failures=0
expect_none() {
  local name=$1
  if [[ -s $work/$name.stages ]]; then
    echo "make rebuild: $name ran stages on an up-to-date tree: $(tr '\n' ',' < "$work/$name.stages")"
    failures=$((failures + 1))
  fi
}

# Build the tree from nothing
build first $goals
sort "$work/first.stages" | uniq -d > "$work/first.repeated"
if [[ -s $work/first.repeated ]]; then
  echo "make rebuild: the first build ran these stages twice: $(tr '\n' ',' < "$work/first.repeated")"
  failures=$((failures + 1))
fi

# Build it again, goal by goal, and then in parallel
for goal in $goals; do
  build "second_$goal" $goal
  expect_none "second_$goal"
done
build parallel -j4 $goals
expect_none parallel

# Change a source's date only
touch "$tree/flow/common/cts.tcl" "$tree/rtl/"*.sv
build dated $goals
expect_none dated

# Change the partition's grid script, which must rebuild the partition from its grid and nothing of the top's layout
echo "# changed" >> "$tree/flow/cscan/pdn.tcl"
build changed $goals
for stage in "cscan pdn" "cscan place" "cscan cts" "cscan finish"; do
  grep -qx "STAGE $stage" "$work/changed.stages" || { echo "make rebuild: $stage did not run after its input changed"; failures=$((failures + 1)); }
done
if grep -E "^STAGE (cscan (synth|floorplan)|jojoba_dsc (synth|floorplan|pdn|place|cts|groute|route|eco|finish))$" "$work/changed.stages"; then
  echo "make rebuild: stages ahead of the changed input ran"
  failures=$((failures + 1))
fi

# Report
if [[ $failures -eq 0 ]]; then
  result="MAKE REBUILD PASS: the first build ran each stage once, and builds of an up-to-date tree ran none"
else
  result="MAKE REBUILD FAIL: $failures builds ran stages they should not have"
fi
echo "$result"
if [[ $expect_fail -eq 1 ]]; then
  if [[ $failures -eq 0 ]]; then
    echo "make rebuild: the case passed, but it was expected to fail"
    exit 1
  fi
  echo "make rebuild: the case failed as expected"
  exit 0
fi
[[ $failures -eq 0 ]]
