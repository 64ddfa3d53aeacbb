# Verdict of the strict antenna deck
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

# A gate whose cumulative metal ratio is at most 220, against the kit's limit of 200, may stand: 'signoff help
# closing', ihp-sg13g2, on the stricter copy of antenna.drc. No other rule gets an allowance.
metal_allowance = 220.0
noted_metal_limit = 200.0


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--rules", required=True)
arguments = parser.parse_args()

# Read the limits, which the allowance is stated against
with open(arguments.rules) as rules_file:
    rules = json.load(rules_file).get("drc_rules", {})
if "Ant_b" not in rules or "Ant_d" not in rules:
    fail(f"{arguments.rules} lacks Ant_b or Ant_d")
metal_limit = float(rules["Ant_b"])
via_limit = float(rules["Ant_d"])
if metal_limit != noted_metal_limit:
    fail(f"the kit's Ant_b is {metal_limit:g}, not the {noted_metal_limit:g} that the allowance of "
         f"{metal_allowance:g} was given against")

# Read the cumulative ratio that each layer's rule reports, from the deck's own tables
with open(arguments.deck) as deck_file:
    deck = deck_file.read()
ratio_names = {f"Ant.b_{layer}": name for layer, name in re.findall(r"met_name: '(\w+)',\s*ratio: \"(\w+)\"", deck)}
ratio_names.update({f"Ant.d_{layer}": name for layer, name in re.findall(r"via_name: '(\w+)',\s*ratio: \"(\w+)\"", deck)})
if len(ratio_names) < 13:
    fail(f"found the ratio names of {len(ratio_names)} layers in the deck, not 13 (seven metals, six vias)")

# Read the markers
try:
    database = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {arguments.report}: {error}")
categories = {category.findtext("name") for category in database.iter("category") if category.find("name") is not None}
missing = sorted(set(ratio_names) - categories)
if missing:
    fail(f"{arguments.report} lacks the rules {', '.join(missing[:3])}, so the deck did not run to its end")
markers = []
for item in database.find("items").iter("item"):
    rule = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), "")
    properties = dict(re.findall(r"^\[#(\w+)\] \w+: (\S+)$", "\n".join(values), re.M))
    ratio = None
    if rule in ratio_names:
        if ratio_names[rule] not in properties:
            fail(f"a marker of {rule} has no value {ratio_names[rule]}")
        ratio = float(properties[ratio_names[rule]])
    corner = re.search(r"\(([-\d.]+),([-\d.]+)", polygon)
    place = f"({corner[1]}, {corner[2]}) um" if corner else "an unknown place"
    markers.append((rule, polygon, ratio, place))

# Tabulate the markers by rule
gates = {polygon for rule, polygon, ratio, place in markers}
print(f"antenna strict: {count(len(markers), 'marker')} on {count(len(gates), 'gate')} in {arguments.report}")
print(f"{'Rule':<18}{'Markers':>8}{'Gates':>7}{'Worst ratio':>13}{'Limit':>8}")
for rule in sorted({rule for rule, polygon, ratio, place in markers}):
    found = [marker for marker in markers if marker[0] == rule]
    ratios = [ratio for other, polygon, ratio, place in found if ratio is not None]
    worst = f"{max(ratios):.1f}" if ratios else "-"
    limit = f"{metal_limit:g}" if rule.startswith("Ant.b") else f"{via_limit:g}" if rule.startswith("Ant.d") else "-"
    print(f"{rule:<18}{len(found):>8}{len({marker[1] for marker in found}):>7}{worst:>13}{limit:>8}")

# Judge each gate
metal_ratios = {}
failed = {}
for rule, polygon, ratio, place in markers:
    if rule.startswith("Ant.b"):
        metal_ratios[polygon] = max(metal_ratios.get(polygon, 0.0), ratio)
        if ratio > metal_allowance:
            failed.setdefault(polygon, (rule, ratio, place))
    else:
        failed.setdefault(polygon, (rule, ratio, place))
standing = [polygon for polygon in metal_ratios if polygon not in failed]
worst_metal = max(metal_ratios.values(), default=0.0)
if standing:
    print(f"antenna strict: {count(len(standing), 'gate')} with a metal ratio from {metal_limit:g} to "
          f"{metal_allowance:g}, which may stand")
for polygon, (rule, ratio, place) in sorted(failed.items(), key=lambda entry: -(entry[1][1] or 0.0))[:10]:
    shown = f"ratio {ratio:.1f}" if ratio is not None else "no ratio given"
    print(f"antenna strict: gate at {place} breaks {rule}, {shown}")
if failed:
    fail(f"{count(len(failed), 'gate')} over the allowance or the rules, worst metal ratio {worst_metal:.1f} "
         f"(allowed {metal_allowance:g} against the limit of {metal_limit:g})")
print(f"ANTENNA STRICT PASS: worst metal ratio {worst_metal:.1f}, allowed {metal_allowance:g} against the limit "
      f"of {metal_limit:g}, {count(len(standing), 'gate')} over the limit")
