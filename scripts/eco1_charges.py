#!/usr/bin/env python3
# ==============================================================================
# eco1_charges.py: ECO 1 added cells and their charged registers
# ==============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")

# Pins of a register through which a cone is charged to it. The scan input
# and enable carry the chain, not the function, so they count only for a
# cell that reaches no data or reset pin (the scan enable's repair buffers).
DATA_PINS = {"D", "RESET_B"}
SCAN_PINS = {"D", "RESET_B", "SCD", "SCE"}


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return directions


def unescape(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return instances


# ------------------------------------------------------------------------------
# Charging
# ------------------------------------------------------------------------------

def loads_by_net(instances, directions):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    return loads


def outputs(instances, directions, name):
    master, pins = instances[name]
    return [net for pin, net in pins.items() if directions.get(master, {}).get(pin) == "OUTPUT"]


def charge(start, instances, directions, loads, added, charged_pins):
    """First register reached forward through logic, past the ECO's own flops."""
    seen = {start}
    frontier = [start]
    while frontier:
        reached = []
        following = []
        for name in frontier:
            for net in outputs(instances, directions, name):
                for load, pin in loads.get(net, []):
                    master = instances[load][0]
                    if load in seen:
                        continue
                    if FLOP.match(master):
                        if pin not in charged_pins:
                            continue
                        if load in added:
                            seen.add(load)
                            following.append(load)
                        else:
                            reached.append(load)
                    elif master.startswith("sg13g2_"):
                        seen.add(load)
                        following.append(load)
        if reached:
            return sorted(reached)[0]
        frontier = following
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Charge each ECO 1 added cell to a register of the base layout.")
    parser.add_argument("--cells", required=True, help="the ECO stage's cell report")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    instances = read_netlist(args.netlist)
    loads = loads_by_net(instances, directions)

    added = []
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("added", "repair"):
                added.append((words[0], unescape(words[1]), words[2]))
    if not added:
        print("ECO1 CHARGES FAIL: no added cell in " + args.cells)
        return 1
    added_names = {name for _, name, _ in added}

    rows = []
    missing = []
    for change, name, master in added:
        if name not in instances:
            missing.append(name)
            continue
        register = charge(name, instances, directions, loads, added_names, DATA_PINS) \
            or charge(name, instances, directions, loads, added_names, SCAN_PINS)
        if register is None:
            missing.append(name)
            continue
        rows.append((name, master, change, register))
    if missing:
        print(f"ECO1 CHARGES FAIL: {len(missing)} added cells with no register, such as {missing[0]}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("# ECO 1 added cells, each charged to the first register of the base layout that it feeds\n")
        handle.write("# cell master change register\n")
        for row in rows:
            handle.write(" ".join(row) + "\n")
    print(f"{len(rows)} added cells charged to {len({row[3] for row in rows})} registers in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
