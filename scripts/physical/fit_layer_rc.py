#!/usr/bin/env python3
"""Fit the wire resistance and capacitance per um of each routing layer to a routed layout's extraction.

Reads the routed DEF of a level and the nominal SPEF that the flow extracted from it, takes every signal net whose
routes are longer than a length, and fits each net's extracted wire capacitance and resistance, by least squares, to
its routed length on each layer. Writes the fit as set_layer_rc lines, which the flow's estimates read in place of the
platform's figures (flow/common/parasitics.tcl).
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(def_path):
    """Return {net: [um on each of LAYERS]} for the signal nets of a DEF's NETS section."""
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"fit_layer_rc: no NETS section in {def_path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"fit_layer_rc: no UNITS line in {def_path}")
    dbu = float(units.group(1))
    lengths = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        if "+ USE SIGNAL" not in block:
            continue
        name = block.split()[0]
        by_layer = [0.0] * len(LAYERS)
        for line in block.split("\n"):
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            if len(points) != 2 or layer not in LAYERS:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            by_layer[LAYERS.index(layer)] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
        lengths[name] = by_layer
    return lengths


def extracted(spef_path):
    """Return {net: (capacitance in fF, resistance in ohm)} from a SPEF in pF and ohm."""
    names = {}
    result = {}
    net = None
    section = None
    in_map = False
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise SystemExit(f"fit_layer_rc: {spef_path} is not in pF: {line.strip()}")
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                raise SystemExit(f"fit_layer_rc: {spef_path} is not in ohm: {line.strip()}")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, capacitance = line.split()
                net = names.get(key, key)
                result[net] = [float(capacitance) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    result[net][1] += float(fields[3])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="nominal SPEF extracted from the same layout")
    parser.add_argument("--run", required=True, help="name of the run that made the layout, for the header")
    parser.add_argument("--min-length", type=float, default=500.0, help="shortest net fitted (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    parasitics = extracted(args.spef)
    lengths = routed_lengths(args.def_path)
    rows = []
    capacitance = []
    resistance = []
    for name, by_layer in lengths.items():
        if name in parasitics and sum(by_layer) >= args.min_length:
            rows.append(by_layer)
            capacitance.append(parasitics[name][0])
            resistance.append(parasitics[name][1])
    if len(rows) < 10 * len(LAYERS):
        raise SystemExit(f"fit_layer_rc: only {len(rows)} nets of {args.min_length:g} um or more found in both files")
    matrix = numpy.array(rows)
    used = matrix.sum(axis=0)
    for layer, total in zip(LAYERS, used):
        if total < 1000.0:
            raise SystemExit(f"fit_layer_rc: only {total:.0f} um routed on {layer}, too little to fit")
    fitted_c = numpy.linalg.lstsq(matrix, numpy.array(capacitance), rcond=None)[0]
    fitted_r = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)[0]
    if (fitted_c <= 0).any() or (fitted_r <= 0).any():
        raise SystemExit(f"fit_layer_rc: a fitted value is not positive: C {fitted_c}, R {fitted_r}")
    ratio = numpy.array(capacitance) / (matrix @ fitted_c)

    with open(args.out, "w") as output:
        output.write("# Wire RC of each routing layer, fitted to the extraction of a routed layout\n")
        output.write(f"# Generated by scripts/physical/fit_layer_rc.py from run {args.run} (make layer-rc); do not edit.\n")
        output.write(f"# {len(rows)} signal nets of {args.min_length:g} um or more; extracted over fitted capacitance: "
                     f"median {numpy.median(ratio):.3f}, 10th percentile {numpy.percentile(ratio, 10):.3f}, "
                     f"90th {numpy.percentile(ratio, 90):.3f}\n")
        output.write("# Units: kilo-ohm and picofarad per um\n")
        for layer, r_ohm, c_ff, total in zip(LAYERS, fitted_r, fitted_c, used):
            output.write(f"# {layer}: {total:.0f} um routed in the fitted nets\n")
            output.write(f"set_layer_rc -layer {layer} -resistance {r_ohm / 1000.0:.5E} -capacitance {c_ff / 1000.0:.5E}\n")
    for layer, r_ohm, c_ff in zip(LAYERS, fitted_r, fitted_c):
        print(f"fit_layer_rc: {layer} {r_ohm:.3f} ohm/um, {c_ff:.4f} fF/um")
    print(f"fit_layer_rc: {len(rows)} nets; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
