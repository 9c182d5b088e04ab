#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py: layers that differ between two GDS files of one design
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """layer/datatype -> name from the kit's layer properties."""
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
        names[source.strip()] = name.strip()
    return names


def cut_layers(layout, cell, names):
    """Names of the layers that a via cell draws, for its label."""
    found = []
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.append(names.get(f"{info.layer}/{info.datatype}", f"{info.layer}/{info.datatype}").split(".")[0])
    return "/".join(sorted(found))


def shapes(layout, names):
    """(cell, layer/datatype) -> set of shape descriptions, every cell on its own."""
    result = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (cell.name, f"{info.layer}/{info.datatype}")
            found = set()
            for shape in cell.shapes(index).each():
                found.add(str(shape))
            if found:
                result[key] = found
        # Placed cells and macros apart from the via cells of the wiring
        for instance in cell.each_inst():
            child = instance.cell.name
            if re.match(r"^(sg13g2_|RM_|tru_)", child):
                kind = "cells placed"
            else:
                kind = f"vias placed ({cut_layers(layout, instance.cell, names)})"
            result.setdefault((cell.name, kind), set()).add(f"{child} {instance.trans}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Count the shapes that differ on each layer of two GDS files.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for the names")
    parser.add_argument("--hold", nargs="*", default=[], help="layer names that must not differ")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    old, new = shapes(before, names), shapes(after, names)

    changed = {}
    for key in set(old) | set(new):
        removed = len(old.get(key, set()) - new.get(key, set()))
        added = len(new.get(key, set()) - old.get(key, set()))
        if removed or added:
            layer = key[1] if " placed" in key[1] else names.get(key[1], key[1])
            entry = changed.setdefault(layer, [0, 0, set()])
            entry[0] += removed
            entry[1] += added
            entry[2].add(key[0])

    lines = [f"{'Layer':<40} {'Removed':>9} {'Added':>9}  Cells", ""]
    for layer in sorted(changed):
        removed, added, cells = changed[layer]
        lines.append(f"{layer:<40} {removed:>9} {added:>9}  {', '.join(sorted(cells)[:4])}")
    held = sorted(layer for layer in changed
                  if any(layer == hold or layer.startswith(hold + ".")
                         or (layer.startswith("vias placed") and hold in re.split(r"[()/]", layer))
                         for hold in args.hold))
    lines.append("")
    lines.append(f"layers changed: {', '.join(sorted(changed)) if changed else 'none'}")
    if held:
        lines.append(f"MASKS FAIL: held layers changed: {', '.join(held)}")
    else:
        lines.append(f"MASKS PASS: no held layer changed ({', '.join(args.hold) if args.hold else 'none held'})")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if held else 0


if __name__ == "__main__":
    sys.exit(main())
