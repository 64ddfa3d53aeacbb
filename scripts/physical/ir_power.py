#!/usr/bin/env python3
# Sustained power of the sign-off runs

import argparse
import json
import re
import sys
from pathlib import Path

WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")


class Unreadable(Exception):
    pass


# Power, window and run length of one level's sign-off report
def read_power(level, path):
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        milliwatts = float(report["figures"]["power_mw"])
    except FileNotFoundError:
        raise Unreadable(f"{path} is missing")
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path} holds no power figure")
    if power.get("status") != "pass":
        raise Unreadable(f"the power check of {level} did not pass in {path}")

    # The grid load takes most of the workload run, so power over the whole run is far below the sustained power
    windows = [WINDOW_NOTE.search(note) for note in power.get("notes", [])]
    windows = [window for window in windows if window]
    if not windows:
        raise Unreadable(f"{path} gives the power of {level} over the whole workload run, not its sustained window")
    start, end, length = (float(value) for value in windows[0].groups())
    return milliwatts, start, end, length


def main():
    parser = argparse.ArgumentParser(description="Sustained power of the sign-off runs")
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "JSON"), required=True,
                        help="a level and the report.json of its sign-off run")
    args = parser.parse_args()

    # Read each level's power and its window
    windows = {}
    try:
        for level, path in args.report:
            milliwatts, start, end, length = read_power(level, Path(path))
            windows[level] = (start, end)
            print(f"ir power: {level} draws {milliwatts:.2f} mW from {start:.0f} to {end:.0f} ns, "
                  f"{100 * (end - start) / length:.0f}% of the workload run, in {path}")

        # Both levels must be measured over the same part of the same run, since their drops add
        if len(set(windows.values())) > 1:
            bounds = [f"{level} {start:.0f} to {end:.0f} ns" for level, (start, end) in windows.items()]
            raise Unreadable(f"the levels' power windows differ: {', '.join(bounds)}")
    except Unreadable as fault:
        print(f"IR DROP FAIL: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
