#!/usr/bin/env python3
# ==============================================================================
# eco1_charges.py: ECO 1 added cells and their locations
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import footprint, read_def, read_lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Locate each ECO 1 added cell in the ECO's layout.")
    parser.add_argument("--cells", required=True, help="the ECO stage's cell report")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    added = []
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("added", "repair"):
                added.append((words[0], words[1].replace("\\", ""), words[2]))
    if not added:
        print("ECO1 CHARGES FAIL: no added cell in " + args.cells)
        return 1

    # Each cell is charged to the centre of its own site in the ECO layout
    sizes = read_lef_sizes(args.lef)
    placed = {c[0].replace("\\", ""): c for c in read_def(args.def_file)["components"] if c[2] is not None}
    rows = []
    missing = []
    for change, name, master in added:
        component = placed.get(name)
        if component is None or component[1] != master or master not in sizes:
            missing.append(name)
            continue
        box = footprint(component, sizes)
        rows.append((name, master, change, f"{(box[0] + box[2]) / 2:.2f}", f"{(box[1] + box[3]) / 2:.2f}"))
    if missing:
        print(f"ECO1 CHARGES FAIL: {len(missing)} added cells not placed in {args.def_file}, such as {missing[0]}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("# ECO 1 added cells at the centre of their sites in the ECO's layout of release 1.2\n")
        handle.write("# cell master change x_um y_um\n")
        for row in rows:
            handle.write(" ".join(row) + "\n")
    print(f"{len(rows)} added cells located in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
