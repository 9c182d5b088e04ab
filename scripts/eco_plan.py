#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py: metal-only ECO patch assigned to spare cells
# ==============================================================================

import argparse
import math
import os
import re
import sys
import tomllib

import networkx

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config, read_def, read_lef_sizes  # noqa: E402

ROUNDS = 60


# ------------------------------------------------------------------------------
# Patch netlist
# ------------------------------------------------------------------------------

def read_patch(path):
    """Cells of the synthesised patch: (name, master, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for match in re.finditer(r"\b(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.groups()
        connections = {pin: net.strip().lstrip("\\").strip()
                       for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)}
        cells.append((name.strip().lstrip("\\"), master, connections))
    unknown = re.findall(r"^\s*assign\s+(.*);", body, re.M)
    if unknown:
        raise RuntimeError(f"the patch has assignments, which spares cannot build: {unknown[:3]}")
    return cells


def outputs_of(master):
    return {"Y", "X", "Q"} if master.startswith("sg13g2_") else set()


# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

def assign(wanted, offered, limit):
    """Least total distance from each wanted site to a distinct offered spare."""
    graph = networkx.DiGraph()
    for index, (name, site) in enumerate(wanted):
        graph.add_node(("want", index), demand=-1)
        for spare, place in offered.items():
            distance = math.dist(site, place)
            if distance <= limit:
                graph.add_edge(("want", index), ("spare", spare), capacity=1, weight=int(distance * 10))
    for spare in offered:
        graph.add_edge(("spare", spare), "sink", capacity=1, weight=0)
    graph.add_node("sink", demand=len(wanted))
    try:
        flow = networkx.min_cost_flow(graph)
    except networkx.NetworkXUnfeasible:
        return None
    result = {}
    for index, (name, site) in enumerate(wanted):
        for target, amount in flow[("want", index)].items():
            if amount:
                result[name] = target[1]
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Assign a synthesised ECO patch to a layout's spare cells.")
    parser.add_argument("--map", required=True)
    parser.add_argument("--patch", required=True, help="the patch synthesised to spare cell types")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout")
    parser.add_argument("--config", required=True, help="the level's layout settings")
    parser.add_argument("--name", required=True, help="prefix of the new nets")
    parser.add_argument("--limit", type=float, required=True, help="largest distance from a cell's site to its spare")
    parser.add_argument("--allocation", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", required=True, help="list of the spares taken into use, one a line")
    args = parser.parse_args()

    config = read_config(args.config)
    prefix = config["SPARE_PREFIX"]
    sizes = read_lef_sizes([config["TECH_LEF"], config["SC_LEF"]] + config.get("ADDITIONAL_LEFS", "").split())
    design = read_def(args.def_file)
    mapping = tomllib.load(open(args.map, "rb"))
    patch = read_patch(args.patch)

    placed = {}
    masters = {}
    for name, master, x, y, orient in design["components"]:
        if x is None:
            continue
        name = name.replace("\\", "")
        width, height = sizes.get(master, (0.0, 0.0))
        placed[name] = (x + width / 2, y + height / 2)
        masters[name] = master
    pin_net = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pin_net[(component, pin)] = net

    def instance_of(register):
        """The flop of a register, named after it with the mapped cell's suffix."""
        found = [n for n in placed if n == register or n.startswith(register + "$")]
        if len(found) != 1:
            raise RuntimeError(f"register {register}: {len(found)} flops in the start layout")
        return found[0]

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component != "PIN" and pin in ("Y", "X", "Q", "Q_N", "GCLK"):
                return component
        return None

    # Patch ports on existing nets, and their anchors
    port_net = {}
    anchors = {}
    for port, pivot in mapping["pivots"].items():
        if pivot["net"] not in design["nets"]:
            raise RuntimeError(f"pivot {port}: net {pivot['net']} is not in the start layout")
        port_net[port] = pivot["net"]
    for port, registers in mapping["registers"].items():
        if isinstance(registers, list):
            for index, register in enumerate(registers):
                port_net[f"{port}[{index}]"] = pin_net[(instance_of(register), "Q")]
        else:
            port_net[port] = pin_net[(instance_of(registers), "Q")]
    reconnect = {}
    for flop, entry in mapping["reconnect"].items():
        if flop not in placed:
            raise RuntimeError(f"reconnected flop {flop} is not in the start layout")
        port_net[entry["old"]] = pin_net[(flop, "D")]
        reconnect[entry["new"]] = flop
    # A late input pulls its cells towards its driver, and a late output
    # towards its flop, by the weight that the map gives
    weights = mapping.get("weights", {})

    def weight(port):
        return int(weights.get(re.sub(r"\[\d+\]$", "", port), 1))

    for port, net in port_net.items():
        source = driver(net)
        if source is None:
            raise RuntimeError(f"port {port}: net {net} has no driver")
        anchors[port] = [placed[source]] * weight(port)
    for port, flop in reconnect.items():
        anchors[port] = [placed[flop]] * weight(port)

    # Objects to place: patch cells and new flops
    flops = mapping["flops"]
    objects = {name: {"master": master, "pins": pins} for name, master, pins in patch}
    for register, entry in flops.items():
        objects[register] = {"master": "sg13g2_sdfrbpq_1", "pins": {"D": entry["d"], "Q": entry["q"]}}
    nets = {}
    for name, entry in objects.items():
        for pin, net in entry["pins"].items():
            nets.setdefault(net, []).append((name, pin))
    for net in nets:
        if net not in port_net and net not in reconnect and not any(
                pin in outputs_of(objects[o]["master"]) for o, pin in nets[net]):
            raise RuntimeError(f"patch net {net} has no driver and is no port on the layout")

    # Sites by repeated averaging over the nets, anchors fixed
    like = placed[mapping["flop_like"]]
    site = {name: like for name in objects}
    # A new flop sits by the logic of its D, since its Q launches early and
    # may run far
    def pulls(name, entry):
        pins = {"D": entry["pins"]["D"]} if name in flops else entry["pins"]
        return pins.values()

    for _ in range(ROUNDS):
        for name, entry in objects.items():
            points = []
            for net in pulls(name, entry):
                points += anchors.get(net, [])
                points += [site[o] for o, _ in nets[net] if o != name]
            if points:
                site[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Spare inventory by master
    spares = {}
    for name, master in masters.items():
        if name.startswith(prefix):
            spares.setdefault(master, {})[name] = placed[name]

    chosen = {}
    flop_sites = {}
    lines = []
    for kind in ["sg13g2_sdfrbpq_1"] + sorted({e["master"] for e in objects.values()} - {"sg13g2_sdfrbpq_1"}):
        wanted = [(n, site[n]) for n, e in sorted(objects.items()) if e["master"] == kind]
        offered = spares.get(kind, {})
        result = assign(wanted, offered, args.limit)
        if result is None:
            lines.append(f"SHORTFALL {kind}: {len(wanted)} wanted, {len(offered)} spares, none within "
                         f"{args.limit:.0f} um for every cell")
            continue
        chosen.update(result)
        wanted_site = dict(wanted)
        if kind == "sg13g2_sdfrbpq_1":
            flop_sites = dict(wanted_site)
            # The flops are fixed first, so that their logic gathers round them
            for register in result:
                anchors.setdefault(flops[register]["d"], []).extend([placed[result[register]]] * weight(flops[register]["d"]))
                anchors.setdefault(flops[register]["q"], []).append(placed[result[register]])
            for _ in range(ROUNDS):
                for name, entry in objects.items():
                    if name in flops:
                        site[name] = placed[result[name]]
                        continue
                    points = []
                    for net in entry["pins"].values():
                        points += anchors.get(net, [])
                        points += [site[o] for o, _ in nets[net] if o != name]
                    if points:
                        site[name] = (sum(p[0] for p in points) / len(points),
                                      sum(p[1] for p in points) / len(points))

    # Allocation for the edit script
    shortfall = [line for line in lines if line.startswith("SHORTFALL")]
    connections = []
    new_nets = {}
    for net in sorted(nets):
        if net in port_net:
            target = port_net[net]
        else:
            target = f"{args.name}_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"
            new_nets[net] = target
        for name, pin in nets[net]:
            if name in chosen:
                connections.append((chosen[name], pin, target, "existing" if net in port_net else "new"))
        if net in reconnect:
            connections.append((reconnect[net], "D", target, "new"))

    with open(args.allocation, "w") as handle:
        handle.write(f"# Generated by scripts/eco_plan.py from {args.map} and {args.patch}\n")
        for register in sorted(flops):
            if register in chosen:
                handle.write(f"flop {register} {chosen[register]} {mapping['flop_like']}\n")
        for name in sorted(chosen):
            if name not in flops:
                handle.write(f"cell {name} {chosen[name]} {objects[name]['master']}\n")
        for instance, pin, net, kind in connections:
            handle.write(f"connect {instance} {pin} {net} {kind}\n")

    with open(args.spares, "w") as handle:
        handle.write(f"# Spares taken into use by {args.name}, written by scripts/eco_plan.py\n")
        for name in sorted(chosen.values()):
            handle.write(f"{name}\n")

    # Report
    def place_of(name):
        return placed[chosen[name]] if name in chosen else site[name]

    lengths = {}
    for net, members in nets.items():
        points = [place_of(o) for o, _ in members] + list(set(anchors.get(net, [])))[:1]
        if net in reconnect:
            points.append(placed[reconnect[net]])
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        lengths[net] = (max(xs) - min(xs)) + (max(ys) - min(ys))

    report = ["Cells and flops by master", ""]
    counts = {}
    for entry in objects.values():
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
    for master in sorted(counts):
        report.append(f"  {master:<20} {counts[master]:>4} used of {len(spares.get(master, {})):>4}")
    report += ["", f"{'Cell':<34} {'Master':<18} {'Spare':<28} {'Site x':>8} {'Site y':>8} {'Distance':>9}"]
    worst = 0.0
    for name in sorted(objects, key=lambda n: (objects[n]["master"], n)):
        if name not in chosen:
            report.append(f"{name:<34} {objects[name]['master']:<18} {'none':<28}")
            continue
        where = flop_sites[name] if name in flops else site[name]
        distance = math.dist(where, placed[chosen[name]])
        worst = max(worst, distance)
        report.append(f"{name:<34} {objects[name]['master']:<18} {chosen[name]:<28} "
                      f"{where[0]:>8.1f} {where[1]:>8.1f} {distance:>9.1f}")
    report += ["", f"{'Net':<28} {'Layout net':<28} {'Pins':>5} {'HPWL um':>9}"]
    for net in sorted(nets):
        target = port_net.get(net, new_nets.get(net))
        report.append(f"{net:<28} {target:<28} {len(nets[net]) + (1 if net in reconnect else 0):>5} "
                      f"{lengths[net]:>9.1f}")
    # Nets routed again: the patch's own, the existing nets that gain pins,
    # the spares' tie nets that lose them, and for each flop its clock leaf,
    # reset, scan enable and the chain link that it splits
    tie_nets = set()
    for name, spare in chosen.items():
        for pin in objects[name]["pins"]:
            net = pin_net.get((spare, pin))
            if net and pin not in outputs_of(objects[name]["master"]):
                tie_nets.add(net)
    existing = {port_net[n] for n in nets if n in port_net}
    estimate = len(new_nets) + len(existing) + len(tie_nets) + 4 * len(flops)
    groups = sorted({re.match(rf"{prefix}(\d+)_", chosen[n]).group(1) for n in chosen})
    report += ["",
               f"patch cells {len(patch)}, flops {len(flops)}, groups used {len(groups)} ({' '.join(groups)})",
               f"worst distance from site to spare {worst:.1f} um (limit {args.limit:.0f})",
               f"nets: {len(new_nets)} new, {len([n for n in nets if n in port_net])} existing gain pins, "
               f"new wire about {sum(lengths[n] for n in new_nets):.0f} um (HPWL)",
               f"nets routed again, estimate {estimate}: {len(new_nets)} new, {len(existing)} existing with new "
               f"pins, {len(tie_nets)} tie nets, {4 * len(flops)} clock, reset, scan enable and chain link nets"]
    report += shortfall
    report.append("")
    report.append(f"ECO PLAN {'FAIL' if shortfall else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[-8:]))
    return 1 if shortfall else 0


if __name__ == "__main__":
    sys.exit(main())
