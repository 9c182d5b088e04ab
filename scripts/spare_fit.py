#!/usr/bin/env python3
# ==============================================================================
# spare_fit.py: ECO 1 added cells against a level's spare groups
# ==============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import footprint, read_config, read_def, read_lef_sizes  # noqa: E402

# Spare cells that rebuild one cell of each ECO 1 type from the group's mix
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

# Spare masters by the unit they offer
UNITS = {"sdfrbpq": "flop"}


def cell_type(master):
    """sg13g2_nand2b_2 -> nand2b"""
    return master[len("sg13g2_"):].rsplit("_", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Count the ECO 1 cells that the spare groups would have held.")
    parser.add_argument("--cells", required=True, help="added cells with their charged registers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    prefix = config["SPARE_PREFIX"]
    rule = float(config["SPARE_DISTANCE"])
    tie_cell = config["TIELO_CELL_AND_PORT"].split()[0]
    lefs = [config["TECH_LEF"], config["SC_LEF"]] + config.get("ADDITIONAL_LEFS", "").split()
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    placed = {c[0].replace("\\", ""): c for c in design["components"] if c[2] is not None}

    # Spare inventory and centre of each group
    members = {}
    for name, component in placed.items():
        if name.startswith(prefix) and component[1] != tie_cell:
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
            unit = UNITS.get(cell_type(component[1]), cell_type(component[1]))
            stock[group][unit] = stock[group].get(unit, 0) + 1

    members_units = {group: dict(units) for group, units in stock.items()}

    # Cells with the groups in reach of their register, nearest first
    cells = []
    registers = set()
    with open(args.cells) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, _, register = line.split()
            kind = cell_type(master)
            if kind not in MAPPING:
                print(f"SPARE FIT FAIL: no spare mapping for {master} ({name})")
                return 1
            if register not in placed:
                print(f"SPARE FIT FAIL: register {register} of {name} is not in {args.def_file}")
                return 1
            box = footprint(placed[register], sizes)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            reach = sorted((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
            reach = [group for distance, group in reach if distance <= rule]
            cells.append((name, master, kind, reach))
            registers.add(register)
    if not cells:
        print(f"SPARE FIT FAIL: no added cell in {args.cells}")
        return 1

    # Cells with the fewest groups in reach take their spares first. A cell
    # fits when every spare cell it needs is found in reach.
    fitted = {}
    added = {}
    needed = {}
    for name, master, kind, reach in sorted(cells, key=lambda cell: (len(cell[3]), cell[0])):
        added[master] = added.get(master, 0) + 1
        for unit, count in MAPPING[kind].items():
            needed[unit] = needed.get(unit, 0) + count
        taken = []
        for unit, count in MAPPING[kind].items():
            for group in reach:
                while count and stock[group].get(unit, 0):
                    stock[group][unit] -= 1
                    taken.append((group, unit))
                    count -= 1
            if count:
                break
        else:
            fitted[master] = fitted.get(master, 0) + 1
            continue
        for group, unit in taken:
            stock[group][unit] += 1

    reached = sorted({group for _, _, _, reach in cells for group in reach})
    supply = {}
    for group in reached:
        for unit, count in members_units[group].items():
            supply[unit] = supply.get(unit, 0) + count
    print(f"{len(cells)} ECO 1 cells charged to {len(registers)} registers, "
          f"{len(reached)} groups within {rule:.0f} um of them")
    print(f"{'ECO 1 master':<20} {'Added':>6} {'Fitted':>7}")
    for master in sorted(added, key=lambda m: (-added[m], m)):
        print(f"{master:<20} {added[master]:>6} {fitted.get(master, 0):>7}")
    total = sum(fitted.values())
    print("spare cells needed: " + ", ".join(f"{unit} {count}" for unit, count in sorted(needed.items())))
    print("spare cells in reach: " + ", ".join(f"{unit} {count}" for unit, count in sorted(supply.items())))
    print(f"SPARE FIT: {total} of {len(cells)} ECO 1 cells fit the spares within {rule:.0f} um of their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
