#!/usr/bin/env python3
# ==============================================================================
# timing_table.py: flow slacks beside the sign-off figures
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


def read_result(path, level, mode, corner):
    """Setup and hold slack in ns from one session's result line."""
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if len(lines) != 1 or len(lines[0]) != 5:
        raise ValueError(f"{path}: one line of five fields wanted, {len(lines)} lines found")
    if lines[0][:3] != [level, mode, corner]:
        raise ValueError(f"{path}: holds {' '.join(lines[0][:3])}, not {level} {mode} {corner}")
    setup, hold = (float(value) for value in lines[0][3:5])
    if not (math.isfinite(setup) and math.isfinite(hold)):
        raise ValueError(f"{path}: slack is not a number")
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="build folder, with LEVEL/timing/MODE.CORNER.txt")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one folder a level")
    parser.add_argument("--level", required=True, action="append", nargs="+", metavar=("LEVEL", "MODE"),
                        help="a level and its modes; repeat for each level")
    parser.add_argument("--tolerance-ps", type=float, required=True)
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
                path = os.path.join(arguments.results, level, "timing", f"{mode}.{corner}.txt")
                try:
                    flow = read_result(path, level, mode, corner)
                except (OSError, ValueError) as error:
                    problems.append(str(error))
                    continue
                signoff = []
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        problems.append(f"{level}: no sign-off figure {key}")
                        break
                    signoff.append(float(figures[key]))
                else:
                    rows.append((level, mode, corner, flow, signoff))

    if problems:
        for problem in problems:
            print(f"FLOW TIMING FAIL: {problem}")
        return 1

    widths = (9, 10, 6, 8, 8, 6, 8, 8, 6)
    rule = "  ".join("=" * width for width in widths)
    titles = ("Level", "Mode", "Corner", "Setup", "Sign-off", "ps", "Hold", "Sign-off", "ps")
    title = "  ".join(f"{cell:<{width}}" if index < 3 else f"{cell:>{width}}"
                      for index, (cell, width) in enumerate(zip(titles, widths)))
    lines = [rule, title, rule]
    apart = []
    for level, mode, corner, flow, signoff in rows:
        cells = [f"{level:<9}", f"{mode:<10}", f"{corner:<6}"]
        for side, own, figure in zip(("setup", "hold"), flow, signoff):
            difference = (own - figure) * 1e3
            cells += [f"{own:>+8.3f}", f"{figure:>+8.3f}", f"{round(difference):>+6d}"]
            if abs(difference) > arguments.tolerance_ps:
                apart.append(f"{level} {mode} {corner} {side}: flow {own:+.4f} ns, sign-off {figure:+.4f} ns")
        lines.append("  ".join(cells))
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(text)

    if apart:
        for miss in apart:
            print(f"FLOW TIMING FAIL: more than {arguments.tolerance_ps:g} ps apart, {miss}")
        return 1
    print(f"FLOW TIMING PASS: {len(rows)} modes and corners within {arguments.tolerance_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
