#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed level against its floorplan rules
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

from spares_used import read_report

ORIENT_DEF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_config(path):
    """Make-style `export NAME = value` lines, with $(NAME) expanded."""
    values = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                name, value = match.groups()
                if name in values and "?=" in line:
                    continue
                values[name] = value
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Signal and clock pins of each macro with their direction."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return {macro: {name: info["direction"] for name, info in entries.items()
                    if info["use"] in ("SIGNAL", "CLOCK")}
            for macro, entries in pins.items()}


def read_lef_supplies(paths):
    """Power and ground pins of each macro."""
    supplies = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    supplies[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    supplies[macro][pin] = words[1].rstrip(";")
                elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return supplies


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "special_layers": set(),
              "net_layers": set(), "status": {}, "supplies": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append((name, master, int(x) / units, int(y) / units, ORIENT_DEF[orient]))
            design["status"][name] = status
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            design["components"].append((name, entry.split()[2], None, None, None))

    section = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"].append((name.group(1).replace("\\", ""),
                               layer.group(1) if layer else None,
                               (int(place.group(1)) / units, int(place.group(2)) / units) if place else None))

    section = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = [int(v) / units for v in rect.groups()]
        layer = re.search(r"- LAYER (\S+)", entry)
        soft = "+ SOFT" in entry or "+ PARTIAL" in entry
        kind = layer.group(1) if layer else ("SOFT" if soft else "PLACEMENT")
        design["blockages"].append((kind, box))

    section = re.search(r"SPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ LAYER)\s+(\w+)", section.group(1)))
        for entry in re.split(r";\s*\n", section.group(1)):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
                for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if comp != "PIN":
                        design["supplies"].setdefault((comp.replace("\\", ""), pin), []).append(name.group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    design["nets"] = {}
    if section:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
        for entry in re.split(r";\s*\n", section.group(1)):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                head = entry.split("+", 1)[0]
                design["nets"][name.group(1).replace("\\", "")] = [
                    (comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and \
        box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check(design, config, sizes, registers, limits):
    failures = []
    die = design["die"]
    margin_x = float(config["CORE_MARGIN_X"])
    margin_y = float(config["CORE_MARGIN_Y"])
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]

    placed = [c for c in design["components"] if c[2] is not None]
    unplaced = [c[0] for c in design["components"] if c[2] is None]
    if unplaced:
        failures.append(("placement", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}"))
    unknown = sorted({c[1] for c in placed if c[1] not in sizes})
    if unknown:
        failures.append(("placement", f"no LEF size for {', '.join(unknown)}"))
        placed = [c for c in placed if c[1] in sizes]

    # Keep-out
    keepout_size = float(config.get("KEEPOUT_SIZE", 0))
    keepout = None
    if keepout_size > 0:
        keepout = [die[2] - keepout_size, die[1], die[2], die[1] + keepout_size]
        inside_keepout = [c[0] for c in placed if overlaps(footprint(c, sizes), keepout)]
        if inside_keepout:
            failures.append(("keepout", f"{len(inside_keepout)} instances lie in the keep-out, such as {inside_keepout[0]}"))
        kinds = {kind for kind, box in design["blockages"] if inside(keepout, box)}
        for kind in ["PLACEMENT"] + config["KEEPOUT_LAYERS"].split():
            if kind not in kinds:
                failures.append(("keepout", f"no {kind.lower() if kind == 'PLACEMENT' else kind} blockage covers the keep-out"))

    # Utilization
    hardened = config.get("HARDENED_BLOCKS", "").split()
    blocked = sum(area(box) for kind, box in design["blockages"] if kind == "PLACEMENT")
    blocked += sum(area(footprint(c, sizes)) for c in placed if c[1] in hardened)
    used = sum(area(footprint(c, sizes)) for c in placed
               if c[1] not in hardened and not c[1].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100.0 * used / (area(core) - blocked)
    target = float(config["CORE_UTILIZATION"])
    tolerance = float(config["UTILIZATION_TOLERANCE"])
    print(f"utilization {utilization:.1f} % (target {target:.0f} +/- {tolerance:.0f})")
    if abs(utilization - target) > tolerance:
        failures.append(("utilization", f"{utilization:.1f} % is not within {tolerance:.0f} points of {target:.0f} %"))

    # Macros
    for rule in config["MACRO_ORIENTATIONS"].split():
        pattern, orients = rule.split("=")
        orients = orients.split(",")
        macros = sorted((c for c in placed if fnmatch.fnmatchcase(c[1], pattern) or fnmatch.fnmatchcase(c[0], pattern)),
                        key=lambda c: (c[3], c[2]))
        found = [c[4] for c in macros]
        if found != orients:
            failures.append(("orientation", f"{pattern}: {','.join(found) or 'none'} from south to north, expected {','.join(orients)}"))
        for macro in macros:
            if not inside(footprint(macro, sizes), core):
                failures.append(("orientation", f"macro {macro[0]} lies outside the core"))
    flush = config.get("MACRO_FLUSH_WEST", "")
    for macro in (c for c in placed if flush and fnmatch.fnmatchcase(c[1], flush)):
        if abs(macro[2] - core[0]) > 1e-3:
            failures.append(("orientation", f"macro {macro[0]} is not flush with the west core edge"))

    # Pin sides
    sides = {}
    for side in ("NORTH", "SOUTH", "EAST", "WEST"):
        for pattern in config.get(f"PINS_{side}", "").split():
            sides[pattern] = side.lower()
    for name, layer, place in design["pins"]:
        side = next((sides[p] for p in sides if fnmatch.fnmatchcase(name, p)), None)
        if place is None:
            failures.append(("pins", f"pin {name} is not placed"))
            continue
        x, y = place
        actual = "north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0 else \
            "east" if abs(x - die[2]) < 1.0 else "west" if abs(x - die[0]) < 1.0 else "inside"
        if side is None:
            failures.append(("pins", f"pin {name} has no edge in the settings"))
        elif actual != side:
            failures.append(("pins", f"pin {name} is on the {actual} edge, expected {side}"))
        if keepout and keepout[0] < x < keepout[2] and keepout[1] <= y < keepout[3]:
            failures.append(("pins", f"pin {name} lies on the keep-out"))

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    if LAYER_ORDER.index(config["MAX_ROUTING_LAYER"]) > LAYER_ORDER.index(top_layer):
        failures.append(("layers", f"signals may route up to {config['MAX_ROUTING_LAYER']}, above {top_layer}"))
    for layer in design["net_layers"] | {pin[1] for pin in design["pins"] if pin[1]}:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            failures.append(("layers", f"signal wiring on {layer}, above {top_layer}"))
    for layer in design["special_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_layer):
            failures.append(("layers", f"supply wiring on {layer}, above {supply_layer}"))

    # Scan chains
    chain_max = int(config["SCAN_CHAIN_MAX"])
    for rule in config["SCAN_CHAINS"].split():
        clock, chains = rule.split("=")
        flops = registers.get(clock)
        if flops is None:
            failures.append(("scan", f"no register count for {clock}"))
            continue
        per_chain = -(-flops // int(chains))
        print(f"scan {clock}: {flops} flops in {chains} chains, {per_chain} per chain (at most {chain_max})")
        if per_chain > chain_max:
            failures.append(("scan", f"{clock}: {flops} flops need {per_chain} per chain in {chains} chains, over {chain_max}"))
    plain = [c[0] for c in placed if re.match(r"sg13g2_dfrbpq?_\d", c[1])]
    if plain:
        failures.append(("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}"))
    return failures


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

def spares_in_use(groups, pins, nets_of, design, prefix, tie_cell, tie_port):
    """Spares that a metal-only ECO took into use: a pin off the group's ties,
    an output with loads, or a tie that drives a pin outside its group."""
    used = set()
    for group, members in groups.items():
        ties = {nets_of.get((member[0], tie_port)) for member in members if member[1] == tie_cell}
        for member in members:
            name, master = member[0], member[1]
            for pin, direction in pins.get(master, {}).items():
                net = nets_of.get((name, pin))
                if net is None:
                    continue
                loads = [term for term in design["nets"].get(net, []) if term != (name, pin)]
                if master == tie_cell:
                    if any(not comp.startswith(f"{prefix}{group}_") for comp, _ in loads):
                        used.add(name)
                elif direction == "INPUT" and net not in ties:
                    used.add(name)
                elif direction != "INPUT" and loads:
                    used.add(name)
    return used


def check_spares(design, config, sizes, pins, supplies, chains, after_tree, listed_used=None):
    """Spare groups: cells, names, ties, clock, chains, supply, box, status, taps and reach.
    With listed_used, the spares that an ECO's report names, the layout is an
    ECO's: spares in use leave the tie and output rules, and the reach is that
    of the unused ones."""
    failures = []
    prefix = config["SPARE_PREFIX"]
    tie_cell, tie_port = config["TIELO_CELL_AND_PORT"].split()
    tie_fanout = int(config["TIE_FANOUT"])
    rule = float(config["SPARE_DISTANCE"])
    box_width, box_height = (float(value) for value in config["SPARE_GROUP_BOX"].split())
    wanted = {}
    for entry in config["SPARE_GROUP"].split():
        master, count = entry.split("=")
        wanted[master] = int(count)
    wanted[tie_cell] = int(config["SPARE_TIES"])
    naming = re.compile(rf"^{re.escape(prefix)}(\d\d)_(\w+)_(\d+)$")

    # Names and groups
    groups = {}
    for component in design["components"]:
        name, master = component[0], component[1]
        if not name.startswith(prefix):
            continue
        match = naming.match(name)
        if not match or f"sg13g2_{match.group(2)}" != master:
            failures.append(("spare_name", f"{name} ({master}) is not named {prefix}GG_TYPE_K after its master"))
            continue
        groups.setdefault(match.group(1), []).append(component)

    # Count by type in every group and at the level
    if len(groups) != int(config["SPARE_GROUPS"]):
        failures.append(("spare_count", f"{len(groups)} groups, {config['SPARE_GROUPS']} wanted"))
    totals = {}
    for group, members in sorted(groups.items()):
        counts = {}
        for member in members:
            counts[member[1]] = counts.get(member[1], 0) + 1
            totals[member[1]] = totals.get(member[1], 0) + 1
        for master in sorted(set(wanted) | set(counts)):
            if counts.get(master, 0) != wanted.get(master, 0):
                failures.append(("spare_count", f"group {group} holds {counts.get(master, 0)} {master}, "
                                 f"{wanted.get(master, 0)} wanted"))
    print("spares by type: " + ", ".join(f"{master} {count}" for master, count in sorted(totals.items())))

    # Placement status and supplies
    power = config["SPARE_SUPPLY"]
    ground = config.get("SPARE_GROUND", "VSS")
    for group, members in sorted(groups.items()):
        for member in members:
            name, master = member[0], member[1]
            status = design["status"].get(name)
            if status not in ("FIRM", "FIXED"):
                failures.append(("spare_status", f"{name} is {status or 'not placed'}, not FIRM or FIXED"))
            for pin, use in supplies.get(master, {}).items():
                nets = design["supplies"].get((name, pin)) or design["supplies"].get(("*", pin), [])
                expected = power if use == "POWER" else ground
                if nets != [expected]:
                    failures.append(("spare_supply", f"{name}/{pin} is on {' and '.join(nets) or 'no supply'}, "
                                     f"not {expected}"))

    # Ties: every input on a tie net of its own group, outputs open
    nets_of = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            nets_of[(comp, pin)] = net
    eco = listed_used is not None
    used = spares_in_use(groups, pins, nets_of, design, prefix, tie_cell, tie_port) if eco else set()
    for group, members in sorted(groups.items()):
        ties = {nets_of.get((member[0], tie_port)) for member in members if member[1] == tie_cell}
        for member in members:
            name, master = member[0], member[1]
            if master not in pins:
                failures.append(("spare_tie", f"no LEF pins for {master}"))
                continue
            if name in used:
                continue
            for pin, direction in pins[master].items():
                net = nets_of.get((name, pin))
                if master == tie_cell:
                    loads = [term for term in design["nets"].get(net, []) if term != (name, pin)]
                    # An ECO may take every pin off a tie
                    if eco and not loads:
                        continue
                    if net is None or not loads:
                        failures.append(("spare_tie", f"tie {name} drives nothing"))
                    elif len(loads) > tie_fanout:
                        failures.append(("spare_tie", f"tie {name} drives {len(loads)} pins, over {tie_fanout}"))
                    elif any(not comp.startswith(f"{prefix}{group}_") for comp, _ in loads):
                        failures.append(("spare_tie", f"tie {name} drives a pin outside group {group}"))
                elif direction == "INPUT":
                    if net is None or net not in ties:
                        rule_name = "spare_clock" if pin == "CLK" else "spare_tie"
                        failures.append((rule_name, f"{name}/{pin} is on {net or 'no net'}, not on a tie of group {group}"))
                elif net is not None and len(design["nets"].get(net, [])) > 1:
                    failures.append(("spare_output", f"output {name}/{pin} drives {net}"))

    # Spares in use against the ECO's report, and the inventory left
    if eco:
        unlisted = sorted(used - set(listed_used))
        unused = sorted(set(listed_used) - used)
        if unlisted:
            failures.append(("spare_used", f"{len(unlisted)} spares are in use that the ECO's report does not "
                             f"name, such as {unlisted[0]}"))
        if unused:
            failures.append(("spare_used", f"{len(unused)} spares that the ECO's report names are not in use, "
                             f"such as {unused[0]}"))
        masters = {member[0]: member[1] for members in groups.values() for member in members}
        def by_master(names):
            counts = {}
            for name in names:
                counts[masters[name]] = counts.get(masters[name], 0) + 1
            return ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
        print(f"spares in use: {len(used)} of {len(masters)}" + (f" ({by_master(used)})" if used else ""))
        for group, members in sorted(groups.items()):
            taken = sorted(member[0] for member in members if member[0] in used)
            if taken:
                print(f"spares in use in group {group}: {' '.join(taken)}")
        print(f"spares left by type: {by_master(set(masters) - used)}")
        print("spares left by group, ties aside: " + ", ".join(
            f"{group} {sum(member[0] not in used and member[1] != tie_cell for member in members)}"
            for group, members in sorted(groups.items())))

    # Chains: no unused spare flop on a chain, every other flop on one, a
    # spare flop in use among them
    registers = [c for c in design["components"] if c[1].startswith("sg13g2_sdf")
                 and (not c[0].startswith(prefix) or c[0] in used)]
    if chains is None:
        failures.append(("spare_chain", "no scan chain report to check the flops against"))
    else:
        chained = [name for name in chains if name.startswith(prefix) and name not in used]
        if chained:
            failures.append(("spare_chain", f"{len(chained)} unused spare flops are on a scan chain, "
                             f"such as {chained[0]}"))
        listed = set(chains)
        off_chain = [c[0].replace("\\", "") for c in registers if c[0].replace("\\", "") not in listed]
        print(f"chains: {len(registers) - len(off_chain)} of {len(registers)} flops outside the unused spares "
              f"on a chain")
        if off_chain:
            failures.append(("chain_member", f"{len(off_chain)} flops are on no scan chain, such as {off_chain[0]}"))

    # Group outlines
    outlines = {}
    for group, members in groups.items():
        boxes = [footprint(member, sizes) for member in members if member[2] is not None and member[1] in sizes]
        if boxes:
            outlines[group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes))
    for group, (x0, y0, x1, y1) in sorted(outlines.items()):
        if x1 - x0 > box_width + 1e-6 or y1 - y0 > box_height + 1e-6:
            failures.append(("spare_box", f"group {group} spans {x1 - x0:.2f} x {y1 - y0:.2f} um, "
                             f"over {box_width:g} x {box_height:g} um"))
    centres = {group: ((x0 + x1) / 2, (y0 + y1) / 2) for group, (x0, y0, x1, y1) in outlines.items()}

    # An ECO's layout is measured to the groups that still hold an unused cell
    # besides their ties
    if eco:
        drained = sorted(group for group, members in groups.items()
                         if all(member[0] in used or member[1] == tie_cell for member in members))
        if drained:
            print(f"spares: groups with no unused cell left: {' '.join(drained)}")
        reach_centres = {group: centre for group, centre in centres.items() if group not in drained}
    else:
        reach_centres = centres

    # Clock taps, trunk and delay buffers of the tree stage
    patterns = config.get("SPARE_TAP_CELLS", "").split()
    if patterns:
        clearance = float(config["SPARE_TAP_CLEARANCE"])
        taps = [c for c in design["components"] if c[2] is not None and c[1] in sizes
                and any(fnmatch.fnmatchcase(c[0], pattern) for pattern in patterns)]
        if not taps and after_tree:
            failures.append(("spare_tap", f"no clock tap or trunk cell ({' '.join(patterns)}) in a layout after the tree"))
        elif not taps:
            print("spares: no clock tap or trunk cell yet, tap clearance not measured before the tree")
        else:
            nearest, nearest_pair = None, None
            for tap in taps:
                box = footprint(tap, sizes)
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                for group, (x0, y0, x1, y1) in outlines.items():
                    gap = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                    if nearest is None or gap < nearest:
                        nearest, nearest_pair = gap, (tap[0], group)
                    if gap < clearance:
                        failures.append(("spare_tap", f"group {group} is {gap:.1f} um from {tap[0]}, "
                                         f"within {clearance:g} um"))
            if nearest is not None:
                print(f"spares: {len(taps)} clock tap and trunk cells, nearest {nearest:.1f} um "
                      f"({nearest_pair[0]} to group {nearest_pair[1]}), clearance {clearance:g} um")

    # Register to group distance; in an ECO's layout the spare flops in use
    # are registers too
    registers = [c for c in registers if c[2] is not None]
    registers += [c for c in design["components"] if c[0] in used and c[1].startswith("sg13g2_sdf") and c[2] is not None]

    # After global placement a register may still lie on a macro, where it
    # has no site; it is measured once it is legalized
    macros = [footprint(c, sizes) for c in design["components"]
              if c[2] is not None and c[1] in sizes and not c[1].startswith("sg13g2_")]
    def on_macro(component):
        box = footprint(component, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return any(m[0] < x < m[2] and m[1] < y < m[3] for m in macros)
    unsited = [c for c in registers if on_macro(c)]
    if unsited:
        print(f"spares: {len(unsited)} registers lie on a macro and are not measured, such as {unsited[0][0]}")
        registers = [c for c in registers if not on_macro(c)]
    if not reach_centres or not registers:
        failures.append(("spare_distance", f"{len(reach_centres)} placed groups with unused cells and "
                         f"{len(registers)} registers to measure"))
        return failures

    # The rule is Euclidean; the Manhattan figure bounds an ECO net's wire
    worst, worst_name = 0.0, None
    worst_manhattan, manhattan_name = 0.0, None
    reach = {}
    for register in registers:
        box = footprint(register, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {group: math.hypot(x - cx, y - cy) for group, (cx, cy) in reach_centres.items()}
        nearest = min(distances.values())
        manhattan = min(abs(x - cx) + abs(y - cy) for cx, cy in reach_centres.values())
        reach[register[0].replace("\\", "")] = (sorted(group for group, distance in distances.items() if distance <= rule), nearest)
        if nearest > worst:
            worst, worst_name = nearest, register[0].replace("\\", "")
        if manhattan > worst_manhattan:
            worst_manhattan, manhattan_name = manhattan, register[0].replace("\\", "")
    print(f"spares: {len(reach_centres)} groups{' with unused cells' if eco else ''}, "
          f"worst register distance {worst:.1f} um Euclidean ({worst_name}), "
          f"{worst_manhattan:.1f} um Manhattan ({manhattan_name}), rule {rule:.0f} um Euclidean")
    if worst > rule:
        failures.append(("spare_distance", f"{worst_name} is {worst:.1f} um from the nearest group"
                         f"{' with unused cells' if eco else ''}, over {rule:.0f} um"))

    # Groups in reach of each register, and what the least served one reaches
    histogram = {}
    for groups_in_reach, _ in reach.values():
        histogram[min(len(groups_in_reach), 4)] = histogram.get(min(len(groups_in_reach), 4), 0) + 1
    fewest = min(len(entry[0]) for entry in reach.values())
    print(f"spares: groups in reach of a register, at least {fewest}: " + ", ".join(
        f"{'4 or more' if count == 4 else count} {100.0 * histogram[count] / len(reach):.1f} %"
        for count in sorted(histogram)))
    least = max((name for name in reach), key=lambda name: (-len(reach[name][0]), reach[name][1]))
    cells = {}
    for group in reach[least][0]:
        for member in groups[group]:
            if member[1] != tie_cell and member[0] not in used:
                cells[member[1]] = cells.get(member[1], 0) + 1
    print(f"spares: least served register {least}, {len(reach[least][0])} groups in reach "
          f"({', '.join(reach[least][0])}): " + ", ".join(f"{master} {count}" for master, count in sorted(cells.items())))
    return failures


def read_chains(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and not line.startswith("#"):
                names.append(words[2])
    return names


def read_registers(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                counts[words[0]] = int(words[1])
    return counts


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--chains", help="scan chain report, for the spare rule")
    parser.add_argument("--after-tree", action="store_true",
                        help="the layout has its clock tree, so the clock taps must be found")
    parser.add_argument("--spares-only", action="store_true",
                        help="only the spare rules, for the planted spare cases")
    parser.add_argument("--used-spares", metavar="REPORT",
                        help="an ECO's report of the spare cells it uses: the layout is that ECO's")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting over the config file's, for the planted cases")
    parser.add_argument("--expect-fail", default="",
                        help="rules that must fail, for the self-test (comma-separated)")
    args = parser.parse_args()

    config = read_config(args.config)
    for setting in args.set:
        name, value = setting.split("=", 1)
        config[name] = value
    lefs = [config["TECH_LEF"], config["SC_LEF"]] + config.get("ADDITIONAL_LEFS", "").split()
    limits_path = os.path.join("signoff", f"{config['DESIGN_NAME']}.limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)

    design = read_def(args.def_file)
    sizes = read_lef_sizes(lefs)
    failures = [] if args.spares_only else check(design, config, sizes, read_registers(args.registers), limits)
    if config.get("SPARE_PREFIX"):
        chains = read_chains(args.chains) if args.chains else None
        listed_used = None
        if args.used_spares:
            listed_used, problems = read_report(args.used_spares, config["SPARE_PREFIX"])
            failures += [("spare_used", problem) for problem in problems]
        failures += check_spares(design, config, sizes, read_lef_pins(lefs), read_lef_supplies(lefs),
                                 chains, args.after_tree, listed_used)
    elif args.spares_only:
        failures.append(("spare_count", "no SPARE_PREFIX in the settings"))
    for rule, text in failures:
        print(f"FAIL {rule}: {text}")

    # A planted spare case must fail on its own rule and on no other
    if args.expect_fail is not None and args.expect_fail != "":
        expected = set(args.expect_fail.split(","))
        failed = {rule for rule, _ in failures}
        missed = expected - failed
        if missed:
            print(f"self-test: rules that did not fail: {', '.join(sorted(missed))}")
            return 1
        if args.spares_only and failed - expected:
            print(f"self-test: rules that failed besides {', '.join(sorted(expected))}: "
                  f"{', '.join(sorted(failed - expected))}")
            return 1
        print(f"self-test: the bad floorplan fails as expected ({', '.join(sorted(expected))})")
        return 0
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
