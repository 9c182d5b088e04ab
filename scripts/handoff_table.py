#!/usr/bin/env python3
# ==============================================================================
# handoff_table.py: hand-off slacks beside the sign-off figures
# ==============================================================================

import argparse
import json
import math
import os
import sys

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
PARASITICS = ("handoff", "signoff")


def read_result(path):
    """Setup and hold slack in ns from one run's result line."""
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if len(lines) != 1 or len(lines[0]) != 6:
        raise ValueError(f"{path}: one line of six fields wanted, {len(lines)} lines found")
    setup, hold = (float(value) for value in lines[0][4:6])
    if not (math.isfinite(setup) and math.isfinite(hold)):
        raise ValueError(f"{path}: slack is not a number")
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the runs' result files, one folder a level")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one folder a level")
    parser.add_argument("--level", required=True, action="append", nargs="+", metavar=("LEVEL", "MODE"),
                        help="a level and its modes; repeat for each level")
    parser.add_argument("--parasitics-tolerance-ps", type=float, required=True,
                        help="largest gap in worst slack between the hand-off and the sign-off parasitics")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    problems = []
    rows = []
    for level, *modes in arguments.level:
        try:
            with open(os.path.join(arguments.signoff, level, "report.json")) as stream:
                figures = json.load(stream)["figures"]
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"{level}: no sign-off figures ({error})")
            continue
        for mode in modes:
            for corner, name in CORNERS.items():
                row = {"level": level, "mode": mode, "corner": corner}
                for parasitics in PARASITICS:
                    path = os.path.join(arguments.results, level, f"{mode}.{corner}.{parasitics}.txt")
                    try:
                        row[parasitics] = read_result(path)
                    except (OSError, ValueError) as error:
                        problems.append(str(error))
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        problems.append(f"{level}: no sign-off figure {key}")
                    else:
                        row[f"signoff_{side}"] = float(figures[key])
                rows.append(row)

    if problems:
        for problem in problems:
            print(f"HANDOFF CHECK FAIL: {problem}")
        return 1

    widths = (9, 10, 6) + (8, 8, 8, 6, 6) * 2
    rule = "  ".join("=" * width for width in widths)
    titles = ("Level", "Mode", "Corner") + ("Setup", "SO SPEF", "Hand-off", "SDC ps", "RC ps") \
        + ("Hold", "SO SPEF", "Hand-off", "SDC ps", "RC ps")
    title = "  ".join(f"{cell:<{width}}" if index < 3 else f"{cell:>{width}}"
                      for index, (cell, width) in enumerate(zip(titles, widths)))
    lines = [rule, title, rule]
    negative = []
    apart = []
    for row in rows:
        cells = [f"{row['level']:<9}", f"{row['mode']:<10}", f"{row['corner']:<6}"]
        for index, side in enumerate(("setup", "hold")):
            figure = row[f"signoff_{side}"]
            signoff_spef, own = row["signoff"][index], row["handoff"][index]
            cells += [f"{figure:>+8.3f}", f"{signoff_spef:>+8.3f}", f"{own:>+8.3f}",
                      f"{round((signoff_spef - figure) * 1e3):>+6d}", f"{round((own - signoff_spef) * 1e3):>+6d}"]
            if abs(own - signoff_spef) * 1e3 > arguments.parasitics_tolerance_ps:
                apart.append(f"{row['level']} {row['mode']} {row['corner']} {side}: {own:+.4f} ns with the hand-off "
                             f"parasitics, {signoff_spef:+.4f} ns with sign-off's")
            for parasitics, value in zip(PARASITICS, (own, signoff_spef)):
                if value < 0:
                    negative.append(f"{row['level']} {row['mode']} {row['corner']} {side} "
                                    f"with {parasitics} parasitics: {value:+.4f} ns")
        lines.append("  ".join(cells))
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(text)

    for miss in apart:
        print(f"HANDOFF CHECK FAIL: parasitics more than {arguments.parasitics_tolerance_ps:g} ps apart, {miss}")
    for miss in negative:
        print(f"HANDOFF CHECK FAIL: negative slack, {miss}")
    if apart or negative:
        return 1
    print(f"HANDOFF CHECK PASS: {len(rows)} modes and corners, both parasitics, every slack read, "
          f"hand-off parasitics within {arguments.parasitics_tolerance_ps:g} ps of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
