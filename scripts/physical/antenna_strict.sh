#!/usr/bin/env bash
# Strict antenna check of a level's GDS
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
gds=${1:-$root/build/jojoba_dsc/final.gds}
out=${2:-$root/build/physical}
threads=${3:-1}
mkdir -p "$out"
[ -r "$gds" ] || { echo "ANTENNA STRICT FAIL: $gds is missing"; exit 1; }

# Derive the stricter deck from the kit's antenna.drc
# The kit's deck clears a whole net once a diffusion joins it on any layer, so a gate whose driver is reached only
# through a higher metal passes. Here each layer's area counts unless a diffusion already joins the gate at that
# layer, and every gate is judged against the limit without a diode.
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
temporary=$(mktemp -d)
trap 'rm -rf "$temporary"' EXIT
deck=$temporary/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$deck"

# Stop if the kit's deck no longer has the lines that the derivation rewrites
for line in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$rules'"; do
  if ! grep -qF "$line" "$deck"; then
    echo "ANTENNA STRICT FAIL: the derived deck lacks \"$line\", so the kit's antenna.drc has changed"
    exit 1
  fi
done
echo "antenna strict: deck derived from $rules/antenna.drc"

# Run the deck on one core by default, since the top's GDS takes over half an hour
started=$SECONDS
name=$(basename "${gds%%.*}")
report=$out/antenna_strict_$name.lyrdb
rm -f "$report"
echo "antenna strict: $gds with $threads thread(s), markers in $report"
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd report="$(realpath "$out")/antenna_strict_$name.lyrdb" \
  -rd threads="$threads" > "$out/antenna_strict_$name.log" 2>&1
status=$?
echo "antenna strict: deck finished in $((SECONDS - started)) s with status $status, log in $out/antenna_strict_$name.log"
if [ $status -ne 0 ]; then
  tail -5 "$out/antenna_strict_$name.log"
  echo "ANTENNA STRICT FAIL: klayout stopped with status $status"
  exit 1
fi

# Count the markers and judge each ratio
python3 "$root/scripts/physical/antenna_strict.py" --report "$report" --deck "$deck" \
  --rules "$rules/sg13g2_tech_default.json" | tee "$out/antenna_strict_$name.txt"
exit "${PIPESTATUS[0]}"
