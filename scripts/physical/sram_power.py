#!/usr/bin/env python3
# SRAM clock power from joint enables

import argparse
import csv
import itertools
import os
import re
import sys
from pathlib import Path

ENABLES = ("A_MEN", "A_WEN", "A_REN")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


# Transitions a second and share of time high of every pin, from the activity that sign-off annotated
def read_activity(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    activity = {}
    for line in path.read_text().splitlines():
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    if not activity:
        raise Unreadable(f"{path} holds no pin activity")
    return activity


# Clock pin energy in pJ of each state of the enables, as {(men, wen, ren): (rise, fall)}
def read_clock_energy(cell):
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{cell}_typ_1p20V_25C.lib"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    start = text.find("pin(A_CLK)")
    if start < 0:
        raise Unreadable(f"{path} has no pin A_CLK")
    end = min(place for place in (text.find("pin(", start + 1), text.find("bus(", start + 1), len(text)) if place > 0)
    energy = {}
    pattern = r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\);\s*\}\s*' \
              r'fall_power\("scalar"\)\{\s*values \(([\d.]+)\);'
    for when, rise, fall in re.findall(pattern, text[start:end]):
        state = []
        for enable in ENABLES:
            literal = re.search(rf"(!?)\s*{enable}\b", when)
            if not literal:
                raise Unreadable(f"{path}: the condition '{when}' of A_CLK does not name {enable}")
            state.append(0 if literal[1] else 1)
        energy[tuple(state)] = (float(rise), float(fall))
    if len(energy) != 8:
        raise Unreadable(f"{path}: A_CLK has {len(energy)} of the 8 enable states")
    return energy


# Probability of each state, taking the enables as independent, as the timer does
def independent(men, wen, ren):
    shares = {}
    for state in itertools.product((0, 1), repeat=3):
        shares[state] = 1.0
        for bit, high in zip(state, (men, wen, ren)):
            shares[state] *= high if bit else 1 - high
    return shares


# Probability of each state where A_MEN is A_WEN or A_REN, as the wrappers wire it
def joint(name, men, wen, ren):
    both = wen + ren - men
    if both < -1e-3 or both > min(wen, ren) + 1e-3:
        raise Unreadable(f"{name}: A_MEN high {men:.4f} of the time is not A_WEN ({wen:.4f}) or A_REN ({ren:.4f})")
    both = min(max(both, 0.0), min(wen, ren))
    shares = dict.fromkeys(itertools.product((0, 1), repeat=3), 0.0)
    shares[(1, 1, 1)] = both
    shares[(1, 1, 0)] = wen - both
    shares[(1, 0, 1)] = ren - both
    shares[(0, 0, 0)] = 1 - men
    return shares


def main():
    parser = argparse.ArgumentParser(description="SRAM clock power from joint enables")
    parser.add_argument("--activity", required=True, type=Path, help="activity.tcl of a sign-off power run")
    parser.add_argument("--power", required=True, type=Path, help="power/instances.tsv of the same run")
    parser.add_argument("--corrected", type=Path, help="copy of the power file with the SRAMs' power corrected")
    args = parser.parse_args()

    try:
        # Power file and pin activity of the same run
        activity = read_activity(args.activity)
        if not args.power.is_file():
            raise Unreadable(f"{args.power} is missing")
        with args.power.open() as file:
            rows = list(csv.reader(file, delimiter="\t"))
        if not rows or rows[0] != HEADER:
            raise Unreadable(f"{args.power} does not start with the power report's header")

        # Clock pin power of each SRAM under both readings of its enables
        print(f"{'instance':<36} {'cell':<32} {'read':>6} {'write':>6} {'timer mW':>9} {'joint mW':>9} {'added mW':>9}")
        energies = {}
        total_timer = total_joint = 0.0
        for row in rows[1:]:
            if len(row) != 6:
                raise Unreadable(f"{args.power}: unparsed line: {' '.join(row)}")
            name, cell = row[0], row[1]
            if not cell.startswith("RM_IHPSG13_"):
                continue
            energy = energies.setdefault(cell, read_clock_energy(cell))
            pins = [f"{name}.{pin}" for pin in ("A_CLK", *ENABLES)]
            if not all(pin in activity for pin in pins):
                raise Unreadable(f"the activity has no value for some pin of {name}")
            edges = activity[pins[0]][0] / 2
            men, wen, ren = (activity[pin][1] for pin in pins[1:])
            watts = []
            for shares in (independent(men, wen, ren), joint(name, men, wen, ren)):
                watts.append(sum(shares[state] * (rise + fall) for state, (rise, fall) in energy.items()) * edges * 1e-12)
            added = watts[1] - watts[0]
            total_timer += watts[0]
            total_joint += watts[1]
            row[2] = repr(float(row[2]) + added)
            row[5] = repr(float(row[5]) + added)
            print(f"{name:<36} {cell:<32} {ren:>6.3f} {wen:>6.3f} {watts[0] * 1e3:>9.3f} {watts[1] * 1e3:>9.3f} "
                  f"{added * 1e3:>9.3f}")
        if not energies:
            raise Unreadable(f"{args.power} names no SRAM")
    except Unreadable as fault:
        print(f"SRAM POWER FAIL: {fault}")
        return 1

    # Totals and the corrected copy
    total = sum(float(row[5]) for row in rows[1:])
    print(f"sram power: clock pins {total_timer * 1e3:.2f} mW as the timer reads the enables, "
          f"{total_joint * 1e3:.2f} mW from their joint states, {(total_joint - total_timer) * 1e3:.2f} mW more")
    print(f"sram power: the power file totals {total * 1e3:.2f} mW with the SRAMs corrected")
    if args.corrected:
        with args.corrected.open("w", newline="") as file:
            csv.writer(file, delimiter="\t", lineterminator="\n").writerows(rows)
        print(f"sram power: corrected power file {args.corrected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
