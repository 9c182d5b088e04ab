#!/usr/bin/env python3
# ==============================================================================
# slice_shape.py: the slice's 3:2 outline from its DEF
# ==============================================================================

import argparse
import re
import sys


def read_outline(path):
    """Die box and the box around every row, in microns."""
    units = None
    die = None
    rows = []
    site_width = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                break
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line):
                site, x, y, count, _, step, _ = match.groups()
                rows.append((int(x), int(y), int(x) + int(count) * int(step)))
                site_width[site] = int(step)
    if units is None or die is None or not rows:
        raise SystemExit(f"SHAPE FAIL: {path} has no units, die area or rows")

    # Rows are one site row high, which the spacing of their origins gives
    heights = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + row_height)
    scale = 1.0 / units
    return tuple(v * scale for v in die), tuple(v * scale for v in core)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--ratio", type=float, default=1.5, help="width over height")
    parser.add_argument("--tolerance", type=float, default=0.01, help="share of the ratio")
    arguments = parser.parse_args()

    die, core = read_outline(arguments.def_file)
    failed = False
    print(f"{'Box':<5} {'Width um':>10} {'Height um':>10} {'Ratio':>7}  Result")
    for name, box in (("die", die), ("core", core)):
        width = box[2] - box[0]
        height = box[3] - box[1]
        ratio = width / height
        holds = abs(ratio - arguments.ratio) <= arguments.tolerance * arguments.ratio
        failed |= not holds
        print(f"{name:<5} {width:>10.2f} {height:>10.2f} {ratio:>7.4f}  {'pass' if holds else 'FAIL'}")
        print(f"FIGURE slice_{name}_ratio {ratio:.4f}")
    if failed:
        print(f"SHAPE FAIL: outline not within {100 * arguments.tolerance:g} % of {arguments.ratio:g}")
        return 1
    print("SHAPE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
