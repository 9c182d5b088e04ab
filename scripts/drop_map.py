#!/usr/bin/env python3
# ==============================================================================
# drop_map.py: static drop report and map of each rail
# ==============================================================================

import argparse
import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

# Dark blue for no drop to yellow for the rail's worst
COLOURS = numpy.array([
    (68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37),
], dtype=float)
EMPTY = (236, 236, 236)
OUTLINE = (0, 0, 0)
BLOCK_OUTLINE = (96, 96, 96)
PASSIVE = ("FILLER_", "TAP_", "PHY_", "ANTENNA_", "antenna_", "DECAP_")
MARK = (228, 26, 28)


def die_outline(path):
    """Die corners in um from a DEF's UNITS and DIEAREA lines."""
    scale = None
    with open(path) as stream:
        for line in stream:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            die = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if die and scale:
                return [int(value) / scale for value in die.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no UNITS and DIEAREA ahead of COMPONENTS")


def block_outlines(def_path, lef_paths):
    """Placed outline in um of every instance of a LEF block, by instance name."""
    sizes = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        return {}

    with open(def_path) as stream:
        text = stream.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    outlines = {}
    pattern = (r"^\s*-\s+(\S+)\s+(" + "|".join(re.escape(name) for name in sizes)
               + r")\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for instance, master, x, y, orient in re.findall(pattern, text, re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        outlines[instance.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    return outlines


def supply_voltage(log_path):
    """Supply and solved power of a rail from its solver log."""
    with open(log_path) as stream:
        text = stream.read()
    supply = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", text)
    power = re.search(r"Total power\s*:\s*([-+0-9.eE]+)\s*W", text)
    if not supply or not power:
        raise ValueError(f"{log_path}: no supply voltage or total power line")
    return float(supply.group(1)), float(power.group(1))


def read_voltages(path):
    """Instance, x, y and voltage of every row of a solver's voltage file."""
    names, points, volts = [], [], []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"])))
                volts.append(float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unreadable row {row}")
            names.append(row["Instance"])
    if not volts:
        raise ValueError(f"{path}: no rows")
    return names, numpy.array(points), numpy.array(volts)


def colour(fractions):
    """Colours of values from 0 to 1 along the map's scale."""
    position = numpy.clip(fractions, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    step = (position - low)[..., None]
    return (COLOURS[low] * (1 - step) + COLOURS[low + 1] * step).round().astype(numpy.uint8)


def write_png(path, pixels):
    """An 8-bit RGB PNG from an array of rows."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, outline, points, drops, worst_at, width, blocks):
    """Worst drop in each pixel over the die, a scale bar on the right.

    A block (an SRAM, or a hardened level at the top) is one instance to the
    solver, so its whole outline takes the colour of its worst terminal.
    """
    left, bottom, right, top = outline
    border, bar, gap = 4, 12, 8
    map_width = width - 2 * border - bar - gap
    map_height = max(1, round(map_width * (top - bottom) / (right - left)))
    height = map_height + 2 * border
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Worst drop per pixel; rows of the picture run from north to south
    columns = ((points[:, 0] - left) / (right - left) * map_width).astype(int).clip(0, map_width - 1)
    rows = ((top - points[:, 1]) / (top - bottom) * map_height).astype(int).clip(0, map_height - 1)
    grid = numpy.full((map_height, map_width), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops)

    # The rails of one net lie two cell rows apart, about two pixels, so an
    # empty pixel takes the worst of its filled neighbours to close the gaps.
    padded = numpy.pad(grid, 2, constant_values=-1.0)
    near = numpy.max([padded[2 + dy:2 + dy + map_height, 2 + dx:2 + dx + map_width]
                      for dy in range(-2, 3) for dx in range(-2, 3)], axis=0)
    grid = numpy.where(grid >= 0, grid, near)

    def box_pixels(box):
        x1, y1, x2, y2 = box
        return (int((top - y2) / (top - bottom) * map_height), int((top - y1) / (top - bottom) * map_height),
                int((x1 - left) / (right - left) * map_width), int((x2 - left) / (right - left) * map_width))

    for box, drop in blocks:
        row1, row2, column1, column2 = box_pixels(box)
        block = grid[row1:row2, column1:column2]
        block[block < 0] = drop

    worst = max([drops.max(initial=0.0)] + [drop for _, drop in blocks])
    area = numpy.full((map_height, map_width, 3), EMPTY, dtype=numpy.uint8)
    filled = grid >= 0
    area[filled] = colour(grid[filled] / worst if worst > 0 else grid[filled] * 0)
    for box, _ in blocks:
        row1, row2, column1, column2 = box_pixels(box)
        row2, column2 = min(row2, map_height - 1), min(column2, map_width - 1)
        area[row1, column1:column2 + 1] = area[row2, column1:column2 + 1] = BLOCK_OUTLINE
        area[row1:row2 + 1, column1] = area[row1:row2 + 1, column2] = BLOCK_OUTLINE
    pixels[border:border + map_height, border:border + map_width] = area

    # Die outline
    pixels[border - 1, border - 1:border + map_width + 1] = OUTLINE
    pixels[border + map_height, border - 1:border + map_width + 1] = OUTLINE
    pixels[border - 1:border + map_height + 1, border - 1] = OUTLINE
    pixels[border - 1:border + map_height + 1, border + map_width] = OUTLINE

    # Ring around the worst point
    mark_column = border + int((worst_at[0] - left) / (right - left) * map_width)
    mark_row = border + int((top - worst_at[1]) / (top - bottom) * map_height)
    for angle in numpy.linspace(0, 2 * numpy.pi, 96):
        for radius in (6, 7):
            row = mark_row + round(radius * numpy.sin(angle))
            column = mark_column + round(radius * numpy.cos(angle))
            if 0 <= row < height and 0 <= column < border + map_width:
                pixels[row, column] = MARK

    # Scale from no drop at the bottom to the worst drop at the top
    scale = colour(numpy.linspace(1, 0, map_height))
    bar_left = border + map_width + gap
    pixels[border:border + map_height, bar_left:bar_left + bar] = scale[:, None, :]
    write_png(path, pixels)
    return width, height


def window_of(config, figures):
    """Start and end of the power window, in ns, as the sign-off configuration names them."""
    power = config.get("power", {})
    names = (power.get("from_ns"), power.get("to_ns"))
    if None in names:
        raise ValueError("no [power] from_ns and to_ns in the sign-off configuration")
    values = []
    for name in names:
        key = f"bench_{name}"
        if key not in figures:
            raise ValueError(f"no figure {key} in the sign-off report")
        values.append(float(figures[key]))
    return names, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the die and block outlines")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the blocks placed in the level")
    parser.add_argument("--slice-report", help="the slice's report.json, for the top's slice power")
    parser.add_argument("--reports", required=True, help="folder for the rail reports")
    parser.add_argument("--pictures", required=True, help="folder for the drop maps")
    parser.add_argument("--width", type=int, default=400)
    arguments = parser.parse_args()

    try:
        with open(os.path.join(arguments.signoff, "report.json")) as stream:
            report = json.load(stream)
        with open(arguments.config, "rb") as stream:
            config = tomllib.load(stream)
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        window_names, window = window_of(config, figures)
        outline = die_outline(arguments.def_file)
        outlines = block_outlines(arguments.def_file, arguments.lef)
        items = {item["name"]: item.get("text", "") for item in report["checks"]["ir"]["items"]}
        slice_mw = None
        planned_mw = config.get("power", {}).get("macro_mw", {})
        if planned_mw:
            if not arguments.slice_report:
                raise ValueError("hardened blocks count at a planned power, and the slice's report is not given")
            with open(arguments.slice_report) as stream:
                slice_mw = float(json.load(stream)["figures"]["power_mw"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"DROP MAP FAIL: {arguments.level}: {error}")
        return 1

    os.makedirs(arguments.reports, exist_ok=True)
    os.makedirs(arguments.pictures, exist_ok=True)
    rails = {}
    for net in arguments.nets:
        try:
            supply, rail_w = supply_voltage(os.path.join(arguments.signoff, "ir", f"{net}.log"))
            names, points, volts = read_voltages(os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv"))
        except (OSError, ValueError) as error:
            print(f"DROP MAP FAIL: {arguments.level} {net}: {error}")
            return 1
        rails[net] = (supply, rail_w, names, points, volts)

    # Drops in percent of the level's supply, as the limit is given; VSS has none of its own
    nominal = max(rail[0] for rail in rails.values())
    if nominal <= 0:
        print(f"DROP MAP FAIL: {arguments.level}: no power rail among {' '.join(arguments.nets)}")
        return 1

    summary = []
    for net, (supply, rail_w, names, points, volts) in rails.items():
        drops = (supply - volts) if supply > 0 else volts

        # Several terminals can share the worst value at the solver's 1 uV
        # resolution; a cell that draws current is named ahead of fill.
        tied = numpy.flatnonzero(drops >= drops.max() - 1e-9)
        drawing = [index for index in tied if not names[index].startswith(PASSIVE)]
        worst = int((drawing or list(tied))[0])
        worst_mv = drops[worst] * 1e3
        worst_pct = drops[worst] / nominal * 100
        picture = os.path.join(arguments.pictures, f"ir_{arguments.level}_{net}.png")
        worst_of = {}
        for name, drop in zip(names, drops):
            if name in outlines:
                worst_of[name] = max(drop, worst_of.get(name, 0.0))
        blocks = [(outlines[name], drop) for name, drop in worst_of.items()]
        cells = numpy.array([name not in worst_of for name in names])
        size = draw_map(picture, outline, points[cells], drops[cells], points[worst], arguments.width, blocks)

        start, end = window
        lines = [
            f"{arguments.level} {net}: static drop",
            "",
            f"{'supply':<20} {supply:.3f} V, drop given against {nominal:.2f} V",
            f"{'power, level':<20} {power_mw:.3f} mW at the workload",
            f"{'power, this rail':<20} {rail_w * 1e3:.3f} mW as the solver loaded it",
            f"{'window':<20} {window_names[0]} {start:,.0f} ns to {window_names[1]} {end:,.0f} ns "
            f"({(end - start) / 1e3:,.3f} us)",
            f"{'worst drop':<20} {worst_mv:.3f} mV, {worst_pct:.4f} % of {nominal:.2f} V",
            f"{'at':<20} {names[worst]} ({points[worst][0]:.3f}, {points[worst][1]:.3f}) um, "
            f"{len(tied)} terminal{'s' if len(tied) > 1 else ''} at this value",
            f"{'mean drop':<20} {drops.mean() * 1e3:.3f} mV over {len(drops)} instance terminals",
            f"{'sign-off item':<20} {items.get(f'drop/{net}', 'none')}",
            f"{'map':<20} {os.path.basename(picture)}, {size[0]} x {size[1]} px, "
            f"0 to {worst_mv:.3f} mV from dark blue to yellow, worst point ringed, "
            f"{len(blocks)} block{'s' if len(blocks) != 1 else ''} filled in the colour of their worst terminal",
        ]
        if slice_mw is not None:
            for block, planned in planned_mw.items():
                lines.append(f"{'hardened block':<20} each {block} counts at its planned {planned:.3f} mW "
                             f"(macro_mw); its own sign-off measured {slice_mw:.3f} mW (power_mw)")
        with open(os.path.join(arguments.reports, f"{net}.txt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")
        summary.append((net, rail_w * 1e3, worst_mv, worst_pct, names[worst], points[worst]))

    with open(os.path.join(arguments.reports, "summary.txt"), "w") as stream:
        stream.write(f"{'rail':<8} {'power_mw':>9} {'window_ns':>19} {'drop_mv':>8} {'drop_pct':>9}  where\n")
        for net, rail_mw, worst_mv, worst_pct, name, point in summary:
            stream.write(f"{net:<8} {rail_mw:>9.3f} {window[0]:>9.0f}-{window[1]:<9.0f} {worst_mv:>8.3f} "
                         f"{worst_pct:>9.4f}  {name} ({point[0]:.3f}, {point[1]:.3f})\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
