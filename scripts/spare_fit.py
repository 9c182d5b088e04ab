#!/usr/bin/env python3
# ==============================================================================
# spare_fit.py: ECO 1 added cells against a level's spare groups
# ==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys

import networkx

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import footprint, read_config, read_def, read_lef_sizes  # noqa: E402

# Spare cells that rebuild one cell of each ECO 1 type from the group's mix.
# Stronger drives map to the group's own; sg13g2_buf_8 has no match in the
# group, since two buf_2 side by side would need shorted outputs, and counts
# as unfit.
MAPPING = {
    "inv":     {"inv": 1},
    "buf":     {"buf": 1},
    "nand2":   {"nand2": 1},
    "nor2":    {"nor2": 1},
    "a21oi":   {"a21oi": 1},
    "o21ai":   {"o21ai": 1},
    "xor2":    {"xor2": 1},
    "mux2":    {"mux2": 1},
    "sdfrbpq": {"flop": 1},
    "xnor2":   {"xor2": 1, "inv": 1},
    "and2":    {"nand2": 1, "inv": 1},
    "or2":     {"nor2": 1, "inv": 1},
    "nand2b":  {"nand2": 1, "inv": 1},
    "nor2b":   {"nor2": 1, "inv": 1},
    "a21o":    {"a21oi": 1, "inv": 1},
    "nand3":   {"nand2": 2, "inv": 1},
    "nor3":    {"nor2": 2, "inv": 1},
    "and3":    {"nand2": 2, "inv": 2},
    "nand3b":  {"nand2": 2, "inv": 2},
    "nand4":   {"nand2": 2, "nor2": 1, "inv": 1},
    "nor4":    {"nor2": 2, "nand2": 1, "inv": 1},
    "and4":    {"nand2": 2, "nor2": 1},
    "a22oi":   {"a21oi": 1, "nand2": 1, "inv": 1},
    "a221oi":  {"a21oi": 2, "inv": 1},
}
UNFIT = {"sg13g2_buf_8": "no spare of that drive"}

# Spare masters by the unit they offer
UNITS = {"sdfrbpq": "flop"}

# Time the exact allocation may take
SOLVER_SECONDS = 300


def cell_type(master):
    """sg13g2_nand2b_2 -> nand2b"""
    return master[len("sg13g2_"):].rsplit("_", 1)[0]


# ------------------------------------------------------------------------------
# Allocation
# ------------------------------------------------------------------------------

def greedy(cells, stock):
    """Fewest groups in reach first, nearest group first; a cell takes all or nothing."""
    stock = {group: dict(units) for group, units in stock.items()}
    fitted = set()
    for index in sorted(range(len(cells)), key=lambda i: (len(cells[i]["reach"]), cells[i]["name"])):
        cell = cells[index]
        if not cell["need"] or not cell["reach"]:
            continue
        taken = []
        for unit, count in cell["need"].items():
            for group in cell["reach"]:
                while count and stock[group].get(unit, 0):
                    stock[group][unit] -= 1
                    taken.append((group, unit))
                    count -= 1
            if count:
                break
        else:
            fitted.add(index)
            continue
        for group, unit in taken:
            stock[group][unit] += 1
    return fitted


def exact(cells, stock):
    """Most cells fitted, as an integer program over classes of like cells.

    A class is the cells with the same need and the same groups in reach;
    n of its cells fit when every unit type can be shipped from the groups
    in reach. The program goes to the installed SMT solver, whose optimum
    is exact."""
    classes = {}
    for index, cell in enumerate(cells):
        if cell["reach"] and cell["need"]:
            key = (tuple(sorted(cell["need"].items())), tuple(sorted(cell["reach"])))
            classes.setdefault(key, []).append(index)
    classes = [{"need": dict(key[0]), "reach": key[1], "members": members} for key, members in classes.items()]
    if not classes:
        return set()

    lines = ["(set-option :produce-models true)"]
    shipped = {}
    for index, entry in enumerate(classes):
        lines.append(f"(declare-const n{index} Int)")
        lines.append(f"(assert (and (>= n{index} 0) (<= n{index} {len(entry['members'])})))")
        for unit, need in entry["need"].items():
            flows = []
            for group in entry["reach"]:
                name = f"f{index}_{group}_{unit}"
                lines.append(f"(declare-const {name} Int)")
                lines.append(f"(assert (>= {name} 0))")
                flows.append(name)
                shipped.setdefault((group, unit), []).append(name)
            lines.append(f"(assert (= (+ 0 {' '.join(flows)}) (* {need} n{index})))")
    for (group, unit), flows in shipped.items():
        lines.append(f"(assert (<= (+ 0 {' '.join(flows)}) {stock[group].get(unit, 0)}))")
    lines.append(f"(maximize (+ 0 {' '.join(f'n{index}' for index in range(len(classes)))}))")
    lines.append("(check-sat)")
    lines.append(f"(get-value ({' '.join(f'n{index}' for index in range(len(classes)))}))")
    try:
        result = subprocess.run(["z3", "-smt2", "-in", f"-T:{SOLVER_SECONDS}"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True, check=False)
    except FileNotFoundError:
        raise RuntimeError("the SMT solver z3 is not installed")
    if not result.stdout.startswith("sat"):
        raise RuntimeError(f"the solver gave no optimum: {(result.stdout + result.stderr).strip()[:200]}")
    counts = {int(index): int(value) for index, value in re.findall(r"\(n(\d+)\s+(\d+)\)", result.stdout)}
    if len(counts) != len(classes):
        raise RuntimeError("the solver's model was not read")

    chosen = set()
    for index, count in counts.items():
        chosen.update(classes[index]["members"][:count])
    return chosen


def check_allocation(cells, stock, fit):
    """The chosen cells' needs, shipped type by type as a flow to the groups."""
    units = {unit for index in fit for unit in cells[index]["need"]}
    for unit in units:
        graph = networkx.DiGraph()
        demand = 0
        for index in fit:
            need = cells[index]["need"].get(unit, 0)
            if need == 0:
                continue
            demand += need
            graph.add_edge("source", ("cell", index), capacity=need)
            for group in cells[index]["reach"]:
                graph.add_edge(("cell", index), ("group", group), capacity=need)
                graph.add_edge(("group", group), "sink", capacity=stock[group].get(unit, 0))
        if networkx.maximum_flow_value(graph, "source", "sink") < demand:
            return unit
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the ECO 1 cells that the spare groups would have held.")
    parser.add_argument("--cells", required=True, help="added cells with their locations")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--expect", help="greedy and exact counts that must come out, for the planted case")
    args = parser.parse_args()

    config = read_config(args.config)
    prefix = config["SPARE_PREFIX"]
    rule = float(config["SPARE_DISTANCE"])
    tie_cells = {config["TIELO_CELL_AND_PORT"].split()[0], config["TIEHI_CELL_AND_PORT"].split()[0]}
    lefs = [config["TECH_LEF"], config["SC_LEF"]] + config.get("ADDITIONAL_LEFS", "").split()
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    placed = {c[0].replace("\\", ""): c for c in design["components"] if c[2] is not None}

    # Spare inventory and centre of each group
    members = {}
    for name, component in placed.items():
        if name.startswith(prefix):
            members.setdefault(name[len(prefix):].split("_")[0], []).append(component)
    if not members:
        print(f"SPARE FIT FAIL: no spare cell named {prefix}* in {args.def_file}")
        return 1
    stock = {}
    centres = {}
    for group, components in members.items():
        boxes = [footprint(c, sizes) for c in components]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        stock[group] = {}
        for component in components:
            if component[1] in tie_cells:
                continue
            unit = UNITS.get(cell_type(component[1]), cell_type(component[1]))
            stock[group][unit] = stock[group].get(unit, 0) + 1

    # Each cell takes its spares from the groups within the rule of its site
    cells = []
    with open(args.cells) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                print(f"SPARE FIT FAIL: line not read: {line.strip()}")
                return 1
            name, master, _, x, y = words
            kind = cell_type(master)
            if master in UNFIT:
                need = {}
            elif kind in MAPPING:
                need = MAPPING[kind]
            else:
                print(f"SPARE FIT FAIL: no spare mapping for {master} ({name})")
                return 1
            x, y = float(x), float(y)
            reach = sorted((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
            cells.append({"name": name, "master": master, "need": need,
                          "reach": [group for distance, group in reach if distance <= rule]})
    if not cells:
        print(f"SPARE FIT FAIL: no added cell in {args.cells}")
        return 1

    greedy_fit = greedy(cells, stock)
    try:
        exact_fit = exact(cells, stock)
    except RuntimeError as error:
        print(f"SPARE FIT FAIL: exact allocation: {error}")
        return 1
    for label, fit in (("greedy", greedy_fit), ("exact", exact_fit)):
        unit = check_allocation(cells, stock, fit)
        if unit is not None:
            print(f"SPARE FIT FAIL: the {label} allocation needs more {unit} than the groups in reach hold")
            return 1
    if len(exact_fit) < len(greedy_fit):
        print(f"SPARE FIT FAIL: the exact allocation ({len(exact_fit)}) is below the greedy one ({len(greedy_fit)})")
        return 1

    # Report
    reached = sorted({group for cell in cells for group in cell["reach"]})
    supply = {}
    for group in reached:
        for unit, count in stock[group].items():
            supply[unit] = supply.get(unit, 0) + count
    needed = {}
    for cell in cells:
        for unit, count in cell["need"].items():
            needed[unit] = needed.get(unit, 0) + count
    unreached = sum(1 for cell in cells if not cell["reach"])
    unfit = sum(1 for cell in cells if not cell["need"])
    print(f"{len(cells)} ECO 1 cells, {unreached} with no group within {rule:.0f} um of their site, "
          f"{unfit} with no spare mapping ({', '.join(sorted(UNFIT))}); {len(reached)} groups in reach")
    print(f"{'ECO 1 master':<20} {'Added':>6} {'Greedy':>7} {'Exact':>6}")
    masters = {}
    for index, cell in enumerate(cells):
        entry = masters.setdefault(cell["master"], [0, 0, 0])
        entry[0] += 1
        entry[1] += index in greedy_fit
        entry[2] += index in exact_fit
    for master in sorted(masters, key=lambda m: (-masters[m][0], m)):
        print(f"{master:<20} {masters[master][0]:>6} {masters[master][1]:>7} {masters[master][2]:>6}")
    print(f"{'Total':<20} {len(cells):>6} {len(greedy_fit):>7} {len(exact_fit):>6}")
    print("spare cells needed: " + ", ".join(f"{unit} {count}" for unit, count in sorted(needed.items())))
    print("spare cells in reach: " + ", ".join(f"{unit} {count}" for unit, count in sorted(supply.items())))
    print(f"SPARE FIT: {len(greedy_fit)} of {len(cells)} cells fit greedily, {len(exact_fit)} at most, "
          f"within {rule:.0f} um of their sites")
    if args.expect:
        expected = [int(value) for value in args.expect.split(",")]
        if expected != [len(greedy_fit), len(exact_fit)]:
            print(f"SPARE FIT FAIL: greedy and exact gave {len(greedy_fit)},{len(exact_fit)}, "
                  f"{args.expect} expected")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
