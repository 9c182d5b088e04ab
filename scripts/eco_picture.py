#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py: die picture with an ECO's added and removed cells
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, float(x) / units, float(y) / units, orient)
                    statement = ""
    if die is None:
        sys.exit(f"ECO PICTURE FAIL: {path} has no DIEAREA")
    return die, components


def cell_changes(path):
    added, removed = [], []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] in ("added", "repair"):
                added.append(words[1])
            elif len(words) >= 2 and words[0] == "removed":
                removed.append(words[1])
    return added, removed


def box(x, y, size, orient):
    width, height = size
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--cells", required=True, help="the ECO stage's list of added and removed cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark-um", type=float, default=12.0, help="side of the square drawn for each changed cell")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, final = read_def(arguments.final_def)
    _, start = read_def(arguments.start_def)
    added, removed = cell_changes(arguments.cells)
    if not added:
        sys.exit(f"ECO PICTURE FAIL: no added cell in {arguments.cells}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ("die", "macro", "cell", "added", "removed"), start=1)}

    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, (master, x, y, orient) in final.items():
        if master not in sizes:
            sys.exit(f"ECO PICTURE FAIL: no LEF size for {master} of {name}")
        width, height = sizes[master]
        kind = "macro" if height > 20.0 else "cell"
        if kind == "cell" and master.startswith("sg13g2_fill"):
            continue
        top.shapes(layers[kind]).insert(box(x, y, sizes[master], orient))

    half = arguments.mark_um / 2.0
    for kind, names, placements in (("removed", removed, start), ("added", added, final)):
        for name in names:
            if name not in placements:
                sys.exit(f"ECO PICTURE FAIL: {kind} cell {name} is not placed in its DEF")
            master, x, y, orient = placements[name]
            centre = box(x, y, sizes[master], orient).center()
            top.shapes(layers[kind]).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    styles = {"die": ("#000000", 1, False), "macro": ("#b0b0b0", 1, True), "cell": ("#d8d8e8", 0, True),
              "removed": ("#1f5fd0", 1, True), "added": ("#e02020", 1, True)}
    for name in ("die", "macro", "cell", "removed", "added"):
        color, width, filled = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(20, 20))
    view.save_image(arguments.output, 1200, int(1200 * (die[3] - die[1] + 40) / (die[2] - die[0] + 40)))
    print(f"ECO PICTURE: {len(added)} added and {len(removed)} removed cells in {arguments.output}")


if __name__ == "__main__":
    main()
