#!/usr/bin/env python3
# ==============================================================================
# eco_figures.py: an ECO's figures against its start layout
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")


def fail(message):
    sys.exit(f"ECO FIGURES FAIL: {message}")


def read_def(path, fill):
    """Components with master and place, and each signal net's wiring and length."""
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    wiring = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill):
                    continue
                place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                components[name] = (master, place.groups()[1:] if place else None)
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    wiring = []
                    nets[current] = wiring
                elif current is not None:
                    wiring.append(line.strip())
                if line.rstrip().endswith(";"):
                    current = None
    if units is None:
        fail(f"{path} has no UNITS line")
    lengths = {}
    for name, lines in nets.items():
        lengths[name] = wire_length(lines) / units
    return components, nets, lengths


def wire_length(lines):
    """Length of a net's routed segments in database units."""
    total = 0
    for line in lines:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def stage_figures(path):
    """Cells and cell area from a stage report's first line."""
    with open(path) as stream:
        line = stream.readline()
    match = re.search(r"cells\s+(\d+)\s+cell area\s+(\d+) um2", line)
    if not match:
        fail(f"{path} holds no stage line with cells and area")
    return int(match.group(1)), int(match.group(2))


def timing(folder, mode, corner):
    path = os.path.join(folder, f"{mode}.{corner}.txt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    words = open(path).read().split()
    if len(words) != 5 or words[1:3] != [mode, corner]:
        fail(f"{path} is not one line of level, mode, corner, setup and hold")
    setup, hold = float(words[3]), float(words[4])
    if not (math.isfinite(setup) and math.isfinite(hold)):
        fail(f"{path} holds no slack")
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="filler masters, left out of the counts")
    parser.add_argument("--start-report", required=True, help="final stage report of the start layout")
    parser.add_argument("--final-report", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--cells", required=True, help="the layout stage's list of added and removed cells")
    parser.add_argument("--start-timing", required=True)
    parser.add_argument("--final-timing", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start_cells, start_nets, start_lengths = read_def(arguments.start_def, arguments.fill)
    final_cells, final_nets, final_lengths = read_def(arguments.final_def, arguments.fill)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    rerouted = sorted(name for name in final_nets if start_nets.get(name) != final_nets[name])
    gone = sorted(set(start_nets) - set(final_nets))

    start_length = sum(start_lengths.values())
    final_length = sum(final_lengths.values())
    new_length = sum(final_lengths[name] for name in rerouted if name not in start_nets)
    changed_before = sum(start_lengths[name] for name in rerouted if name in start_nets)
    changed_after = sum(final_lengths[name] for name in rerouted if name in start_nets)

    estimate = {}
    in_figures = False
    for line in open(arguments.estimate):
        if line.startswith("# figures"):
            in_figures = True
        elif in_figures and not line.startswith("#") and len(line.split()) == 2:
            key, value = line.split()
            estimate[key] = int(value)
    for key in ("cells_added", "cells_removed", "nets_rerouted"):
        if key not in estimate:
            fail(f"{arguments.estimate} has no {key}")

    repair = set()
    for line in open(arguments.cells):
        words = line.split()
        if words and words[0] == "repair":
            repair.add(words[1])
    if not repair <= set(added):
        fail(f"repair cells of {arguments.cells} are not in the final layout, such as {sorted(repair - set(added))[0]}")

    start_count, start_area = stage_figures(arguments.start_report)
    final_count, final_area = stage_figures(arguments.final_report)

    lines = []
    lines.append("# ECO figures: final layout against its start, fill cells aside")
    lines.append(f"# start {arguments.start_def}")
    lines.append(f"# final {arguments.final_def}")
    lines.append("")
    lines.append(f"{'Figure':24s} {'Estimate':>10s} {'Layout':>10s}")
    figures = [
        ("cells_added", estimate["cells_added"], len(added)),
        ("  of them by repair", "", len(repair)),
        ("cells_removed", estimate["cells_removed"], len(removed)),
        ("cells_resized", "", len(resized)),
        ("cells_moved", estimate.get("cells_moved", 0), len(moved)),
        ("nets_rerouted", estimate["nets_rerouted"], len(rerouted)),
        ("nets_removed", "", len(gone)),
    ]
    for key, expected, measured in figures:
        lines.append(f"{key:24s} {str(expected):>10s} {measured:>10d}")
    lines.append("")
    lines.append(f"{'Wire length (um)':24s} {'Start':>12s} {'Final':>12s}")
    lines.append(f"{'all signal nets':24s} {start_length:12.1f} {final_length:12.1f}")
    lines.append(f"{'rerouted start nets':24s} {changed_before:12.1f} {changed_after:12.1f}")
    lines.append(f"{'new nets':24s} {0.0:12.1f} {new_length:12.1f}")
    lines.append(f"{'added':24s} {'':>12s} {final_length - start_length:12.1f}")
    lines.append("")
    lines.append(f"{'Cells':24s} {'Start':>12s} {'Final':>12s}")
    lines.append(f"{'count':24s} {start_count:12d} {final_count:12d}")
    lines.append(f"{'area (um2)':24s} {start_area:12d} {final_area:12d}")
    lines.append("")
    lines.append(f"{'Mode':12s} {'Corner':6s} {'Setup start':>12s} {'Setup final':>12s} {'Hold start':>12s} {'Hold final':>12s}")
    for mode in arguments.modes:
        for corner in CORNERS:
            start_setup, start_hold = timing(arguments.start_timing, mode, corner)
            final_setup, final_hold = timing(arguments.final_timing, mode, corner)
            lines.append(f"{mode:12s} {corner:6s} {start_setup:12.3f} {final_setup:12.3f} {start_hold:12.3f} {final_hold:12.3f}")
    lines.append("")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            cells = final_cells if kind != "removed" else start_cells
            lines.append(f"{kind} {name} {cells[name][0]}")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    if moved:
        fail(f"{len(moved)} start cells moved, the first {moved[0]}")


if __name__ == "__main__":
    main()
