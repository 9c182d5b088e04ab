#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py: cell count and area of a netlist by class
# ==============================================================================

import argparse
import re
import sys

# Instance names that the layout flow gives to the cells it adds, in order of
# precedence. Everything else came from synthesis or the scan stitch.
CLASSES = [
    ("tie", lambda master, name: "_tie" in master),
    ("antenna", lambda master, name: "antenna" in master),
    ("clock tree", lambda master, name: name.startswith(("clkbuf", "clkload", "clk_tree", "delay_"))),
    ("hold delay", lambda master, name: name.startswith("hold")),
    ("port buffer", lambda master, name: name.startswith(("input", "output"))),
    ("wire length buffer", lambda master, name: name.startswith(("max_length", "wire"))),
    ("slew and fanout buffer", lambda master, name: name.startswith(("load_slew", "fanout", "max_cap"))),
    ("setup repair", lambda master, name: name.startswith(("rebuffer", "split", "remap", "gate_clone", "sizeup"))),
    ("scan stitch", lambda master, name: name.startswith("scan_")),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|tru_slice)\s+(\\\S+|\w+)\s*\(")


def read_sizes(paths):
    """Area of every macro in the LEF files."""
    sizes = {}
    master = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = float(fields[1]) * float(fields[3])
                elif master and fields[:2] == ["END", master]:
                    master = None
    return sizes


def classify(master, name):
    name = name.lstrip("\\")
    for label, test in CLASSES:
        if test(master, name):
            return label
    return "logic and registers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", default="RM_,tru_slice", help="masters counted apart, comma separated")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    macro_prefixes = tuple(arguments.macros.split(","))
    counts = {}
    areas = {}
    macro_area = 0.0
    with open(arguments.netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master not in sizes:
                sys.exit(f"CELLCLASS FAIL: no LEF size for {master}")
            if master.startswith(macro_prefixes):
                macro_area += sizes[master]
                continue
            label = classify(master, name)
            counts[label] = counts.get(label, 0) + 1
            areas[label] = areas.get(label, 0.0) + sizes[master]

    if not counts:
        sys.exit(f"CELLCLASS FAIL: no instance read from {arguments.netlist}")
    print(f"{'class':<24} {'cells':>7} {'area_um2':>11}")
    for label, _ in CLASSES + [("logic and registers", None)]:
        if label in counts:
            print(f"{label:<24} {counts[label]:>7} {areas[label]:>11.1f}")
    print(f"{'total':<24} {sum(counts.values()):>7} {sum(areas.values()):>11.1f}")
    print(f"{'macros':<24} {'':>7} {macro_area:>11.1f}")


if __name__ == "__main__":
    main()
