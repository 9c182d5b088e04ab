#!/usr/bin/env python3
# ==============================================================================
# irsum.py: slice and top static drops added per rail
# ==============================================================================

import argparse
import json
import re
import sys

# The slice's rails, and the top's. VDD_AON has no slice part.
SLICE_RAILS = ("VDD_CAP", "VSS")
TOP_RAILS = ("VDD_AON", "VDD_CAP", "VSS")


def read_drops(path, rails):
    """Drop in percent of each rail from a sign-off report, or the reason it has none."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return {}, [f"{path}: {error}"]

    check = report.get("checks", {}).get("ir")
    if not check:
        return {}, [f"{path}: no ir check in the report"]

    drops = {}
    problems = []
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not match:
            problems.append(f"{path}: {name} has no figure ({item.get('text', '')})")
            continue
        drops[name[len("drop/"):]] = float(match.group(1))

    for rail in rails:
        if rail not in drops:
            problems.append(f"{path}: no drop figure for {rail}")

    # A check that could not run says why in its other items
    if problems:
        for item in check.get("items", []):
            if not item.get("name", "").startswith("drop/") and item.get("status") != "pass":
                problems.append(f"{path}: ir {item.get('name')}: {item.get('text', '')[:200]}")
    return drops, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=1.6, help="sum limit in percent of the supply")
    arguments = parser.parse_args()

    slice_drops, slice_problems = read_drops(arguments.slice, SLICE_RAILS)
    top_drops, top_problems = read_drops(arguments.top, TOP_RAILS)
    problems = slice_problems + top_problems

    # Sum table
    print(f"{'Rail':<9} {'Slice %':>8} {'Top %':>8} {'Sum %':>8} {'Limit %':>8}  Result")
    misses = 0
    for rail in TOP_RAILS:
        slice_part = slice_drops.get(rail, 0.0 if rail not in SLICE_RAILS else None)
        top_part = top_drops.get(rail)
        if slice_part is None or top_part is None:
            print(f"{rail:<9} {'-':>8} {'-':>8} {'-':>8} {arguments.limit:>8.2f}  cannot run")
            continue
        total = slice_part + top_part
        result = "pass" if total <= arguments.limit else "FAIL"
        if total > arguments.limit:
            misses += 1
        print(f"{rail:<9} {slice_part:>8.3f} {top_part:>8.3f} {total:>8.3f} {arguments.limit:>8.2f}  {result}")
        print(f"FIGURE ir_sum_{rail}_pct {total:.4f}")

    for problem in problems:
        print(f"IRSUM FAIL: {problem}")
    if misses:
        print(f"IRSUM FAIL: {misses} rail(s) over {arguments.limit} %")
    if problems or misses:
        return 1
    print("IRSUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
