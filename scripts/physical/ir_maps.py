#!/usr/bin/env python3
# IR drop across both levels and its maps

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MAP_WIDTH = 480
ROW_UM = 3.78
BAR_WIDTH = 16
EMPTY = (48, 48, 48)
OUTSIDE = (255, 255, 255)


class Unreadable(Exception):
    pass


# Outline, macros and each net's figures that ir_drop.tcl wrote for one level
def read_summary(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    summary = {"outline": None, "macros": [], "nets": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "OUTLINE":
                values = [float(value) for value in fields[1:]]
                summary["outline"] = list(zip(values[0::2], values[1::2]))
            elif fields[0] == "MACRO":
                name, master, orient = fields[1:4]
                box = [float(value) for value in fields[4:8]]
                summary["macros"].append({"name": name, "master": master, "orient": orient, "box": box})
            elif fields[0] == "NET":
                name, taps, drop, watts, volts = fields[1:6]
                summary["nets"][name] = {"taps": int(taps), "drop": float(drop), "watts": float(watts),
                                         "volts": float(volts)}
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: unparsed line: {line}")
    if summary["outline"] is None or not summary["nets"]:
        raise Unreadable(f"{path} has no outline or no net")
    return summary


# Drop at each instance pin from a net's own voltage (the supply or 0 V), as (instance, x, y, volts)
def read_drops(path, net_volts):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    drops = []
    with path.open() as file:
        rows = csv.reader(file)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path} does not start with the voltage file's header")
        for row in rows:
            try:
                instance, x, y, volts = row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise Unreadable(f"{path}: unparsed line: {','.join(row)}")
            drops.append((instance, x, y, abs(net_volts - volts)))
    if not drops:
        raise Unreadable(f"{path} has no instance pin")
    return drops


# Top coordinates of a point of the partition, from its outline and orientation at the top
def place_in_top(x, y, partition):
    x1, y1, x2, y2 = partition["box"]
    orient = partition["orient"]
    if orient not in ("R0", "MX", "MY", "R180"):
        raise Unreadable(f"the partition stands turned ({orient})")
    if orient in ("MY", "R180"):
        x = (x2 - x1) - x
    if orient in ("MX", "R180"):
        y = (y2 - y1) - y
    return x1 + x, y1 + y


# Tell whether a point lies inside an orthogonal polygon
def inside(x, y, outline):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and x1 > x and min(y1, y2) <= y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


# Blue through green and yellow to red from no drop to the limit, magenta above it
def colour(fraction):
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# RGB picture from rows of (r, g, b), with a text comment
def write_png(path, pixels, comment):
    height, width = len(pixels), len(pixels[0])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"tEXt", b"Comment\x00" + comment.encode()) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# Map of the worst drop in each pixel over the part of the die that the net reaches, with the colour scale on the right
def draw_map(path, outline, macros, points, limit_volts, comment):
    left = min([box[0] for box, _ in macros] + [x for x, _, _ in points])
    bottom = min([box[1] for box, _ in macros] + [y for _, y, _ in points])
    right = max([box[2] for box, _ in macros] + [x for x, _, _ in points])
    top = max([box[3] for box, _ in macros] + [y for _, y, _ in points])
    scale = MAP_WIDTH / (right - left)
    height = max(2, round((top - bottom) * scale))
    worst = [[None] * MAP_WIDTH for _ in range(height)]

    # Keep the worst drop of each pixel, from macros' outlines and from cells
    def put(x, y, drop):
        column, row = int((x - left) * scale), int((y - bottom) * scale)
        if 0 <= column < MAP_WIDTH and 0 <= row < height:
            current = worst[height - 1 - row][column]
            worst[height - 1 - row][column] = drop if current is None else max(current, drop)

    for box, drop in macros:
        for row in range(int((box[1] - bottom) * scale), int((box[3] - bottom) * scale) + 1):
            for column in range(int((box[0] - left) * scale), int((box[2] - left) * scale) + 1):
                put(left + (column + 0.5) / scale, bottom + (row + 0.5) / scale, drop)
    for x, y, drop in points:
        put(x, y, drop)

    # Spread each cell's pin over its row, about 4 um, so that rows don't show as stripes
    for _ in range(min(3, math.ceil(ROW_UM / 2 * scale))):
        spread = [row[:] for row in worst]
        for row in range(height):
            for column in range(MAP_WIDTH):
                if worst[row][column] is None:
                    around = [worst[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                       (row, column + 1))
                              if 0 <= r < height and 0 <= c < MAP_WIDTH and worst[r][c] is not None]
                    spread[row][column] = max(around) if around else None
        worst = spread

    # Colour the die, leave the outside white, and draw the scale
    pixels = []
    for row in range(height):
        y = bottom + (height - 0.5 - row) / scale
        line = []
        for column in range(MAP_WIDTH):
            x = left + (column + 0.5) / scale
            drop = worst[row][column]
            if not inside(x, y, outline):
                line.append(OUTSIDE)
            else:
                line.append(EMPTY if drop is None else colour(drop / limit_volts))
        line += [OUTSIDE] * 4 + [colour((height - 1 - row) / (height - 1))] * BAR_WIDTH
        pixels.append(line)
    write_png(path, pixels, comment)


# Outlines of the macros that have pins on a net, each with its pins' worst drop, moved by a function
def macro_drops(macros, drops, move):
    painted = []
    for macro in macros:
        found = [drop for instance, _, _, drop in drops if instance == macro["name"]]
        if found:
            x1, y1 = move(*macro["box"][:2])
            x2, y2 = move(*macro["box"][2:])
            painted.append(([min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)], max(found)))
    return painted


def main():
    parser = argparse.ArgumentParser(description="IR drop across both levels and its maps")
    parser.add_argument("--out", required=True, type=Path, help="folder that ir_drop.tcl wrote into")
    parser.add_argument("--scale", required=True, type=float, help="multiple of the workload's power that was analysed")
    parser.add_argument("--limit-pct", required=True, type=float, help="limit on each rail at that power")
    args = parser.parse_args()
    unmoved = lambda x, y: (x, y)

    try:
        # Figures of both levels
        top = read_summary(args.out / "jojoba_dsc_ir.txt")
        inner = read_summary(args.out / "cscan_ir.txt")
        partitions = [macro for macro in top["macros"] if macro["master"] == "cscan"]
        if len(partitions) != 1:
            raise Unreadable(f"the top holds {len(partitions)} partitions, not one")
        partition = partitions[0]
        into_top = lambda x, y: place_in_top(x, y, partition)
        supply = top["nets"]["VDD"]["volts"]
        limit_volts = args.limit_pct / 100 * supply
        lines = [f"Static IR drop at {args.scale:g} times the sustained workload's power, limit {args.limit_pct:g}% "
                 f"({limit_volts * 1e3:.1f} mV) on each rail, across both levels", ""]
        # Each level's share of the drop, which sign-off judges at the workload's own power, scaled to this power
        lines.append(f"{'level':<11} {'net':<7} {'taps':>5} {'power mW':>9} {'worst mV':>9} {'worst %':>8} {'share %':>8}")
        for level, summary in (("jojoba_dsc", top), ("cscan", inner)):
            limits = (ROOT / "signoff" / f"{level}.limits.toml").read_text()
            found = re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)", limits, re.M)
            if not found:
                raise Unreadable(f"signoff/{level}.limits.toml gives no ir_drop_pct")
            share = float(found[1]) * args.scale
            for net, figures in summary["nets"].items():
                lines.append(f"{level:<11} {net:<7} {figures['taps']:>5} {figures['watts'] * 1e3:>9.2f} "
                             f"{figures['drop'] * 1e3:>9.2f} {100 * figures['drop'] / supply:>8.3f} {share:>8.2f}")
        lines.append("")

        # Each rail's worst drop: the top's own, or the top's at the partition's pins plus the partition's own
        verdicts = []
        for net in ("VDD", "VDD_CS", "VSS"):
            if net not in top["nets"]:
                raise Unreadable(f"the top has no net {net}")
            net_volts = 0.0 if net == "VSS" else supply
            drops = read_drops(args.out / f"jojoba_dsc_{net}.voltage.csv", net_volts)
            own = [row for row in drops if row[0] != partition["name"]]
            feeds = [row[3] for row in drops if row[0] == partition["name"]]
            print(f"ir maps: {net}, {len(drops)} instance pins at the top")
            worst = max((row[3] for row in own), default=0.0)
            where = "the top"
            points = [(x, y, drop) for _, x, y, drop in own]
            macros = macro_drops(top["macros"], own, unmoved)
            if net in inner["nets"]:
                if not feeds:
                    raise Unreadable(f"the top's voltage file of {net} has no pin of {partition['name']}")
                feed = max(feeds)
                inner_drops = read_drops(args.out / f"cscan_{net}.voltage.csv", net_volts)
                print(f"ir maps: {net}, {len(inner_drops)} instance pins in the partition")
                inner_worst = inner["nets"][net]["drop"]
                points += [(*into_top(x, y), feed + drop) for _, x, y, drop in inner_drops]
                macros += [(box, feed + drop) for box, drop in macro_drops(inner["macros"], inner_drops, into_top)]
                lines.append(f"{net}: the top drops {feed * 1e3:.2f} mV to the partition's pins and the partition "
                             f"{inner_worst * 1e3:.2f} mV inside it, {(feed + inner_worst) * 1e3:.2f} mV in all")
                if feed + inner_worst > worst:
                    worst = feed + inner_worst
                    where = "the partition"
            else:
                lines.append(f"{net}: the top alone, {worst * 1e3:.2f} mV")

            # Map the rail over the top's die
            picture = args.out / f"ir_{net}.png"
            comment = (f"{net} static IR drop at {args.scale:g} times the sustained workload's power, colour scale "
                       f"from 0 (blue) to {limit_volts * 1e3:.1f} mV (red), magenta above; worst {worst * 1e3:.2f} mV "
                       f"in {where}")
            draw_map(picture, top["outline"], macros, points, limit_volts, comment)
            percent = 100 * worst / supply
            verdicts.append((net, percent, where, percent <= args.limit_pct))
            print(f"ir maps: {net} worst {worst * 1e3:.2f} mV ({percent:.3f}%) in {where}, map {picture}")
    except Unreadable as fault:
        print(f"IR DROP FAIL: {fault}")
        return 1

    # Summary and verdict
    lines.append("")
    for net, percent, where, ok in verdicts:
        lines.append(f"{net:<7} {percent:.3f}% in {where}, {'within' if ok else 'OVER'} {args.limit_pct:g}%")
    (args.out / "ir_drop.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    figures = ", ".join(f"{net} {percent:.3f}%" for net, percent, _, _ in verdicts)
    verdict = "PASS" if all(ok for *_, ok in verdicts) else "FAIL"
    print(f"IR DROP {verdict}: {figures} at {args.scale:g} times the sustained workload's power, "
          f"limit {args.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
