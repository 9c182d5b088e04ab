#!/usr/bin/env python3
# ==============================================================================
# pin_order.py: pin order file from a final DEF
# ==============================================================================

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


def read_pins(path):
    """Die outline in um and the pins of a DEF, each shape as one entry."""
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]

    pins = []
    statements = [part for part in section.group(2).split(";") if part.strip().startswith("-")]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path}: PINS says {section.group(1)}, {len(statements)} found")
    for statement in statements:
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        ports = re.split(r"\+ PORT\b", statement)[1:] or [statement]
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?:\s+\+ \w+ \d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not shapes:
                raise ValueError(f"{path}: pin {name} has a port without a placed shape")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in shapes:
                x1, y1, x2, y2 = orient_box([int(value) for value in corners], orient)
                pins.append({
                    "name": name,
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else "",
                    "layer": layer,
                    "box": [(origin_x + x1) / scale, (origin_y + y1) / scale,
                            (origin_x + x2) / scale, (origin_y + y2) / scale],
                })
    return outline, pins


def orient_box(box, orient):
    """A pin shape turned by its placement's orientation."""
    x1, y1, x2, y2 = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise ValueError(f"unknown orientation {orient}")
    points = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def edge_of(box, outline):
    """The die edge that a shape touches or lies nearest to."""
    left, bottom, right, top = outline
    x1, y1, x2, y2 = box
    # A strap that runs across most of the die belongs to no edge
    if (y2 - y1) > 0.5 * (top - bottom) or (x2 - x1) > 0.5 * (right - left):
        return "area"
    gaps = {"north": top - y2, "south": y1 - bottom, "east": right - x2, "west": x1 - left}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        outline, pins = read_pins(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"PIN ORDER FAIL: {error}")
        return 1

    rows = {edge: [] for edge in EDGES + ("area",)}
    for pin in pins:
        x1, y1, x2, y2 = pin["box"]
        pin["x"], pin["y"] = (x1 + x2) / 2, (y1 + y2) / 2
        pin["width"], pin["height"] = x2 - x1, y2 - y1
        rows[edge_of(pin["box"], outline)].append(pin)

    # North and south run west to east, east and west south to north
    for edge in ("north", "south"):
        rows[edge].sort(key=lambda pin: (pin["x"], pin["name"]))
    for edge in ("east", "west", "area"):
        rows[edge].sort(key=lambda pin: (pin["y"], pin["x"], pin["name"]))

    with open(arguments.output, "w") as stream:
        stream.write(f"# die {outline[0]:.3f} {outline[1]:.3f} {outline[2]:.3f} {outline[3]:.3f} um\n")
        stream.write("# north and south edges west to east, east and west edges south to north;\n")
        stream.write("# x and y are the centre of the pin shape, width and height its size, in um\n")
        stream.write(f"# {'order':>5} {'pin':<24} {'edge':<6} {'use':<7} {'direction':<9} "
                     f"{'layer':<10} {'x':>10} {'y':>10} {'width':>8} {'height':>9}\n")
        for edge in EDGES + ("area",):
            for order, pin in enumerate(rows[edge]):
                stream.write(f"{order:>7} {pin['name']:<24} {edge:<6} {pin['use']:<7} {pin['direction']:<9} "
                             f"{pin['layer']:<10} {pin['x']:>10.3f} {pin['y']:>10.3f} "
                             f"{pin['width']:>8.3f} {pin['height']:>9.3f}\n")

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES + ("area",))
    print(f"pin order: {len(pins)} shapes of {len({pin['name'] for pin in pins})} pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
