#!/usr/bin/env python3
# ==============================================================================
# release_table.py: release figures and their before-and-after table
# ==============================================================================

import argparse
import csv
import json
import re
import sys

MODES = {"tru_slice": ("func", "scan_shift"), "tru_top": ("func_on", "func_off", "scan_shift")}
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RAILS = {"tru_slice": ("VDD_CAP", "VSS"), "tru_top": ("VDD_AON", "VDD_CAP", "VSS")}
PLAIN = ("synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct", "wire_length_um",
         "power_mw", "router_violations", "drc_violations")


# ------------------------------------------------------------------------------
# Figures of one sign-off run
# ------------------------------------------------------------------------------

def extract(level, path):
    """Every figure of the table from one report.json, or a list of what is missing."""
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    rows = {}
    missing = []

    for name in PLAIN:
        if name in figures:
            rows[name] = figures[name]
        else:
            missing.append(name)

    for mode in MODES[level]:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if name in figures:
                    rows[name] = figures[name]
                else:
                    missing.append(name)

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][5:]] = float(match.group(1))
    for rail in RAILS[level]:
        if rail in drops:
            rows[f"drop_{rail}_pct"] = drops[rail]
        else:
            missing.append(f"drop_{rail}_pct")

    rows["verdict"] = report.get("verdict", "")
    return rows, missing


def read_csv(path):
    figures = {}
    with open(path) as stream:
        for row in csv.reader(line for line in stream if not line.startswith("#")):
            if row and row[0] != "level":
                figures[(row[0], row[1])] = row[2]
    return figures


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def change(name, before, after):
    old, new = number(before), number(after)
    if old is None or new is None:
        return ""
    if "slack" in name:
        return f"{(new - old) * 1000:+.0f} ps"
    if name.endswith("_pct"):
        return f"{new - old:+.3f}"
    if old == 0:
        return f"{new - old:+g}"
    return f"{(new - old) / abs(old) * 100:+.1f} %"


def show(name, value):
    figure = number(value)
    if figure is None:
        return str(value)
    if "slack" in name:
        return f"{figure:+.3f}"
    if name.endswith("_pct") and name.startswith("drop"):
        return f"{figure:.3f}"
    if name.endswith("_pct") or name == "power_mw":
        return f"{figure:.2f}"
    return f"{figure:,.0f}"


def table(before, after, loss_ps):
    rows = []
    losses = []
    for key in sorted(set(before) | set(after), key=lambda key: (key[0], key[1])):
        level, name = key
        old, new = before.get(key, "-"), after.get(key, "-")
        rows.append((level, name, show(name, old), show(name, new), change(name, old, new)))
        if "slack" in name and number(old) is not None and number(new) is not None:
            if (number(old) - number(new)) * 1000 > loss_ps:
                losses.append(f"{level} {name}: {show(name, old)} -> {show(name, new)} ns")

    widths = [max(len(row[column]) for row in rows + [("Level", "Figure", "Before", "After", "Change")])
              for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in
                             zip(("Level", "Figure", "Before", "After", "Change"), widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines, losses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extract", nargs=2, action="append", metavar=("LEVEL", "REPORT"),
                        help="a level's report.json, written as CSV to --output")
    parser.add_argument("--source", default="", help="run named in the CSV's header")
    parser.add_argument("--before", help="CSV of the earlier release")
    parser.add_argument("--after", help="CSV of this release")
    parser.add_argument("--loss-ps", type=float, default=50.0,
                        help="slack loss to list for tracing")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.extract:
        problems = []
        with open(arguments.output, "w", newline="") as stream:
            stream.write(f"# Generated by scripts/release_table.py from {arguments.source}\n")
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(("level", "figure", "value"))
            levels = {}
            for level, path in arguments.extract:
                if level not in MODES:
                    problems.append(f"unknown level {level}")
                    continue
                rows, missing = extract(level, path)
                problems += [f"{level}: {path} has no {name}" for name in missing]
                levels[level] = rows
                for name, value in rows.items():
                    writer.writerow((level, name, value))

            # Drop sums of both levels on each rail, the slice's part counted once
            if len(levels) == 2:
                for rail in RAILS["tru_top"]:
                    top = levels["tru_top"].get(f"drop_{rail}_pct")
                    part = levels["tru_slice"].get(f"drop_{rail}_pct", 0.0 if rail == "VDD_AON" else None)
                    if top is not None and part is not None:
                        writer.writerow(("both", f"drop_sum_{rail}_pct", round(top + part, 5)))
        for problem in problems:
            print(f"RELEASE TABLE FAIL: {problem}")
        return 1 if problems else 0

    if not arguments.before or not arguments.after:
        parser.error("--before and --after, or --extract")
    before, after = read_csv(arguments.before), read_csv(arguments.after)
    problems = [f"{level} {name} only in {'before' if key in before else 'after'}"
                for key in set(before) ^ set(after) for level, name in [key]]
    lines, losses = table(before, after, arguments.loss_ps)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for loss in losses:
        print(f"LOSS over {arguments.loss_ps:.0f} ps: {loss}")
    for problem in problems:
        print(f"RELEASE TABLE FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
